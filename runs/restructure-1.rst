Area and timing restructuring
=============================

Run place-1 showed the RTL at 421,873 cells, five times the plan, with placed setup at
-1,448.6 ps. Every engine unit was rebuilt against the same testbench, one unit at a time,
and the whole design was placed again after each group of changes. No function was cut:
all ten bench runs passed after every change, with the workload and latency figures in
bounds.

What the cells were
-------------------

Out-of-context synthesis of one engine (SS, 740 ps, the same script before and after)
showed where an engine's 104,926 cells went; after the changes (commit 84d1559) the same
synthesis gives 44,734 cells and 9,844 registers. A register with a load enable costs about
three cells on ASAP7, since the flip-flop has only a QN output (an inverter follows it) and
the enable becomes an AO32 hold multiplexer; the trial netlist held 88,722 AO32 cells and
86,267 inverters beside 73,375 flip-flops. The rest was wide selection: slot searches in
the pool, 16-entry correction tables in the digest unit, and copies of beats and state
words in the engine.

.. list-table:: Cells of one engine by unit, out-of-context synthesis
   :header-rows: 1

   * - unit
     - before
     - after
     - main change
   * - descriptor_pool
     - 29,514
     - 10,774
     - 14 gated slots of 87 bits, list state in gated rows, one-cycle credit decisions,
       cursor events registered at the boundary
   * - engine, ingress_buffer, pdu_parser
     - 31,947
     - 12,043
     - beats read in place from a 3-beat buffer, no forwarding or last-write copy, cursor
       words written back from P2
   * - packer
     - 15,825
     - 3,998
     - two line buffers swapped instead of copied, byte-gated loads, single-beat bursts
   * - cursor, metadata_stage, completion_tracker, tuple_builder
     - 13,955
     - 8,167
     - outputs from state registers, one byte compare per field code, beats read from the
       staging RAM's output register, two tracker entries
   * - digest_crc, guard_crc
     - 9,883
     - 6,202
     - state folded into the lane ahead of the tree, no correction tables, close trees a
       stage later
   * - memory_bist
     - 1,269
     - 682
     - element decode and compare pipelined

Runs
----

All placements are at SS with scan flip-flops, the RTL's clock gates, 5% OCV and 22 ps of
setup uncertainty, four threads up to place-4 and eight from place-5.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - cells after synthesis
     - core (um)
     - placed WNS (ps)
     - placed TNS (ns)
     - worst paths
   * - place-1
     - 16e0de6
     - 421,873
     - 415.26 x 275.40
     - -1,448.6
     - -20,320
     - parser stall logic, pool lookups
   * - place-2
     - cc85bef
     - 257,406
     - 343.98 x 227.88
     - -549.4
     - -4,507.6
     - regfile read into the pool's item registers
   * - place-3
     - 302d956
     - 179,003
     - 311.58 x 206.28
     - -239.4
     - -564.7
     - regfile read through the cursor's consume and empty outputs into the pool
   * - place-4
     - 4da3dc8
     - 185,738
     - 318.06 x 210.60
     - -100.8
     - -91.6
     - parser ranges into the digest loop, cursor, engine, pool, all within 100 ps
