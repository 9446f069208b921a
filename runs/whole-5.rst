whole-5: whole sign-off run on flow-15, SIGNOFF PASS
====================================================

The sign-off command ran whole on the routed layout of flow-15 (commit c77e1bb, which
merges the pool change of 4fbc251 with no other change to the design's inputs), four
checks at a time, with ``--record`` (``make signoff SIGNOFF_JOBS=4
SIGNOFF_FLAGS=--record``). It started at 18:25 UTC and ended after 4 hours 12 minutes,
within the 42 GB memory group that whole-4 peaked in. The project's scripts ran after it in
the same target.

The verdict is SIGNOFF PASS: 28 checks pass and none fails. Frozen, antenna, rebuilt,
levels, faults and record have nothing to judge. The record check writes its 17 figures
to runs/signoff.csv, which this run generated and which is committed as written.

Against whole-4, mutants now passes on the bench with the reserved alias case (26 of 30,
17 of 20). Setup slack fell by 2.4 ps and hold slack by 1.3 ps on the new layout, and
both stay positive in both modes at SS, TT and FF.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 1085 s
   PASS  crossings    8 of 8 items passed, 6077 s
   PASS  coverage     3 of 3 items passed, 7082 s
   PASS  bench        16 of 16 items passed, 7577 s
   PASS  lvs          7 of 7 items passed, 7872 s
   PASS  gatesim      24 of 24 items passed, 8475 s
   PASS  ir           2 of 2 items passed, 9216 s
   PASS  slack        36 of 36 items passed, 9796 s
   PASS  drc          3 of 3 items passed, 10306 s
   PASS  mutants      2 of 2 items passed, 11093 s
   PASS  routing      6 of 6 items passed, 15109 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS buckram_dix: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

.. list-table:: Figures against whole-4
   :header-rows: 1

   * - figure
     - whole-4 (flow-14)
     - whole-5 (flow-15)
   * - setup slack, worst of both modes and three corners (ps)
     - +9.9
     - +7.5 (func, SS, m_data_wready into the data merge's skid register)
   * - hold slack, worst (ps)
     - +9.5
     - +8.2 (FF)
   * - power at TT on the full-load workload (mW)
     - 205.4
     - 203.7 (92.0 of it in the SRAMs)
   * - IR drop, VDD and VSS (limit 2.4%)
     - 2.22% and 2.20%
     - 2.02% and 2.16%
   * - stream bytes a cycle
     - 63.28
     - 63.36
   * - first write latency (cycles)
     - 15
     - 15
   * - line and branch coverage
     - 98.9% and 98.5%
     - 98.9% and 98.4%
   * - mutants caught, all and control
     - 25 of 30 (open, listed)
     - 26 of 30 and 17 of 20
   * - cells after synthesis
     - 188,774
     - 188,183
   * - die and core area (um2)
     - 70,686 and 68,360
     - 70,686 and 68,360
   * - routing violations, drc violations
     - 0 and 0
     - 0 and 0

The project's scripts all pass: reset from X (RTL and routed netlist, 26 outputs checked,
none unknown after reset), SLVT share (9.78% after synthesis, 17.78% of the routed
layout's logic cells, at most 32%), utilization (74.0% cells and 19.0% macros in the core,
bands at 91.1% to 95.7%), and the power ratios on the routed netlist with TT parasitics
(idle 7.5%, one engine 32.2% of full load, at most 15% and 40%).

Not checked here: antenna (the kit has no antenna rules), levels and faults (nothing to
judge), drc outside the 146 of 726 windows that the command draws, and the intake head case of the bench, which runs only with its plusarg and stops
this RTL (signoff/pending). The twelve runs that the bench check makes do not include it.
