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

Clock tree
----------

The flow now runs past placement (scan stitching, the tree, routing, ECO, GDS). The first
trees showed three faults, each fixed before the next run:

- tree-1: the search for the nearest leaf followed the buffers already placed for other
  SRAMs, so up to eight ended in a chain and an SRAM was clocked 1,490 ps after the root
  against 509 ps at the flops (setup -1,136.9 ps after repair). The search now skips them.
- tree-2: the SRAMs were still clocked about 734 ps after the root against 550 to 640 ps
  at the flops, and the worst ends were clock-gate enables that carried the pipeline stall
  (the parser's lane gate, the words gate, the cursor's state gate), whose clock arrives
  150 to 200 ps before their flops. Each SRAM's buffer is now fed ahead of the leaf, and
  those enables now come from registers, with the stall as an ordinary load enable.
- tree-3: with the repair at high effort the tree reached -80.1 ps after setup repair, but
  hold repair could not end: shift mode timed the bridge's ring_clk-to-clk inputs against a
  clk tree 500 ps deeper than the ring_clk tree (-337.8 ps of hold). Shift never selects
  those inputs; they are now bounded by a tester period with hold unchecked.

tree-4 (final RTL) ended its setup repair at -174.2 ps; its hold repair alternated with
setup repair for 22 minutes and was stopped, and the repair settings that caused that were
taken out.

What failed or went unchecked
-----------------------------

- Placed timing stays 100 to 140 ps short of the -37 ps goal. The worst paths start at the
  regfile reads (240 ps clock to output at SS) and end in the parser's state and the
  ingress buffer's pick registers.
- The design is 188,471 cells, more than twice the plan and above what a whole sign-off
  run takes, so no whole sign-off was started.
- No run here reached a routed database on the final RTL; tree-1 routed the earlier RTL
  with 87 violations left after detailed routing.
