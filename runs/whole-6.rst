whole-6: whole sign-off run on flow-16, SIGNOFF PASS
====================================================

The sign-off command ran whole on the routed layout of flow-16 (commit 2f93a51, which
merges the last-slot change of f93320f with no other change to the design's inputs), four
checks at a time, with ``--record`` (``make signoff SIGNOFF_JOBS=4
SIGNOFF_FLAGS=--record``). It started at 23:57 UTC and the command ended after 4 hours 41
minutes, within the 42 GB memory group of whole-5. That is 29 minutes more than whole-5,
with bench simulations, a synthesis and a mutants check sharing the machine in its later
hours. The project's scripts ran after it in the same target.

The verdict is SIGNOFF PASS: 28 checks pass and none fails. Frozen, antenna, rebuilt,
levels, faults and record have nothing to judge. The record check writes its 17 figures
to runs/signoff.csv, which this run generated and which is committed as written.

Against whole-5, setup slack rose by 3.7 ps and hold slack fell by 6.2 ps. The worst hold
path now runs from scan_in[5] into a scan input at FF, in both modes, and stays positive.
Power rose by 2.6 mW with the layout's 361 um2 more cell area.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 7253 s
   PASS  bench        16 of 16 items passed, 8737 s
   PASS  gatesim      24 of 24 items passed, 9419 s
   PASS  slack        36 of 36 items passed, 10578 s
   PASS  power        4 of 4 items passed, 10807 s
   PASS  drc          3 of 3 items passed, 11550 s
   PASS  mutants      2 of 2 items passed, 12509 s
   PASS  ir           2 of 2 items passed, 16269 s
   PASS  routing      6 of 6 items passed, 16856 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS buckram_dix: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

.. list-table:: Figures against whole-5
   :header-rows: 1

   * - figure
     - whole-5 (flow-15)
     - whole-6 (flow-16)
   * - setup slack, worst of both modes and three corners (ps)
     - +7.5
     - +11.2 (func, SS, a register file's read data into the PDU parser's state)
   * - hold slack, worst (ps)
     - +8.2
     - +2.0 (FF, scan_in[5] into a metadata stage register's scan input, both modes)
   * - power at TT on the full-load workload (mW)
     - 203.7
     - 206.3
   * - IR drop, VDD and VSS (limit 2.4%)
     - 2.02% and 2.16%
     - 2.13% and 2.25%
   * - stream bytes a cycle
     - 63.36
     - 63.36
   * - first write latency (cycles)
     - 15
     - 15
   * - line and branch coverage
     - 98.9% and 98.4%
     - 98.9% and 98.5%
   * - mutants caught, all and control
     - 26 of 30 and 17 of 20
     - 26 of 30 and 17 of 20, the same survivors
   * - cells after synthesis (size check)
     - 188,183
     - 187,199
   * - cell area after layout (um2)
     - 36,516
     - 36,878
   * - die and core area (um2)
     - 70,686 and 68,360
     - 70,686 and 68,360
   * - routing violations, drc violations
     - 0 and 0
     - 0 and 0

The project's scripts all pass: reset from X (RTL and routed netlist, no output unknown
after reset), SLVT share (7.11% after synthesis, 27.69% of the routed layout's logic cells,
at most 32%), utilization (74.0% cells and 19.0% macros in the core, bands at 91.2% to
95.9%), and the power ratios on the routed netlist with TT parasitics (idle 8.0%, one
engine 31.9% of full load, at most 15% and 40%). The routed SLVT share rose from 17.78% on
flow-15 and is 4.3 points below the limit. Its cause was not looked into here.

Not checked here: antenna (the kit has no antenna rules), levels and faults (nothing to
judge), drc outside the 146 of 726 windows that the command draws, and the bench's cases
run only with their plusargs. Of these, the last-slot and own-unreserved pool cases stop
this RTL (signoff/pending). The twelve runs that the bench check makes do not include them.
