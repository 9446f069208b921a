Run flow-24: the layout of the tenth RTL change
================================================

Cause
-----

The interface's rate of 63.7 bytes a cycle holds whatever the number of entries in a
transfer's lists. With the ``workload`` traffic and each transfer's 4 KiB of data in several
page-aligned data entries, the RTL of the ninth change fell short by about one engine cycle
for each further entry of a PDU (``pdo32 +data_entry_rate_cases``, commit 8b3f09f):

.. code-block:: text

   ERROR 21963.570 ns cycle 29680: 2 data entries stream rate 63.61 bytes per cycle, below 63.7
   ERROR 25986.950 ns cycle 35117: 4 data entries stream rate 63.11 bytes per cycle, below 63.7
   ERROR 30066.570 ns cycle 40630: 8 data entries stream rate 62.15 bytes per cycle, below 63.7

Where a data entry ends inside a lane, the cursor sends the lane to P4 with two runs. The
packer took such a lane in two steps, and for the second it held ``packer_ready`` low, which
stalled P1 to P4 for a cycle. Counters added to a local copy of the bench found every
pipeline stall of engine 0 in the eight-entry case to be of this kind (114 stalls, 112 lanes
of two runs). The cursor, the pool, the tuples, the merges and the tag queues cost nothing.

Fix
---

The tenth change (commit c438400, doc/plan.rst, RTL freeze) takes a two-run lane in one
step when the first run ends at its line's end and both runs have the same rotation, which
holds where both entry boundaries fall on 64-byte lines. The lane is then handled as a
straddle whose next line is the second run's. The packer's unit bench gained a phase that
streams lanes into such entries and requires ``packer_ready`` to stay high. It failed on the
old packer (ready low in 41 cycles) and passes on the new one. ``pdo32`` gained the
eight-entry case.

.. list-table::
   :header-rows: 1

   * - data entries a transfer
     - 8b3f09f
     - c438400
   * - 1 (``workload``)
     - 63.85
     - 63.85
   * - 2
     - 63.61
     - 63.87
   * - 4
     - 63.11
     - 63.85
   * - 8
     - 62.15
     - 63.82
   * - 16
     - 60.24
     - 63.59

Sixteen entries still miss, for the data list's depth against the credit round trip
(tb/README.rst, Cases run only when asked). The twelve runs pass on seed 1 with the same
cycle counts as before, except ``starvation`` (13 cycles fewer, one joined lane) and
``pdo32`` (the new case). The command's draw of mutants is unchanged (function-25).

Layout
------

Flow-24 takes commit c438400 through the whole flow with eight threads (``make gds
THREADS=8``), in 25 minutes, beside the command's function checks. The outline is that of
flow-23, and ``make power-sources`` on the placed DEF gives the same bump array.

.. list-table::
   :header-rows: 1

   * - figure
     - flow-23 (c185dcd)
     - flow-24 (c438400)
   * - cells and registers after synthesis
     - 219,730 and 50,977
     - 221,600 and 50,981
   * - die (um)
     - 341.82 by 227.88
     - 341.82 by 227.88
   * - setup slack placed, SS, ideal clocks
     - -1.8 ps
     - -5.6 ps
   * - setup after the tree and its repair, SS
     - -3.0 ps
     - -4.3 ps
   * - overflow at the first global route, after repair
     - 1,646, 1,638
     - 1,142, 1,061
   * - setup and hold after global-route repair, SS
     - -3.1 and +13.0 ps
     - +0.4 and +13.5 ps
   * - final setup (SS) and hold (FF) by the flow's extraction
     - +2.1 and +8.7 ps
     - +5.3 and +9.2 ps
   * - routing violations and unrouted nets
     - 0 and 0
     - 0 and 0
   * - design area, utilization
     - 
     - 55,359 um2, 73%

The worst placed paths are in the completion tracker (``tag_read`` into ``entry_error``)
and the parser's lane record into the cursor's guard seed, as on flow-23. No packer path is
among the twenty worst at placement or in the final report. The floorplan and scan target
scripts pass on the placed DEF (``make check-floorplan check-scan``).

The equivalence checker proves the synthesized and the routed netlists equal to the RTL
(``make equivalence equivalence-final``). The whole sign-off run on flow-24, whole-11, was
stopped before its last checks ended (runs/whole-11.rst), and the project's sign-off
scripts were run by hand on it (scripts-24 in runs/README.rst). CI had not run on flow-24
when this record was written.
