whole-7: whole sign-off run on flow-17, SIGNOFF PASS
====================================================

The sign-off command ran whole on the routed layout of flow-17 (commit b34ebd9, which
merges the pool change of 4a039ab and 97c367f with records and documents only, so that the
design's inputs equal those of 90fd8fe), four checks at a time, with ``--record`` (``make
signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record``). It started at 06:11 UTC in the 42 GB
memory group and the command ended after 5 hours 22 minutes, 41 minutes more than whole-6.
Bench simulations shared the machine for most of its first four hours and a CI run for its
last 47 minutes, and the timing audits and the routing check came last. The project's scripts ran
after it in the same target.

The verdict is SIGNOFF PASS: 28 checks pass and none fails. Frozen, antenna, rebuilt,
levels, faults and record have nothing to judge. The record check writes its 17 figures
to runs/signoff.csv, which this run generated and which is committed as written.

Against whole-6, setup slack rose by 7.0 ps and hold slack by 5.4 ps. The worst setup path
runs from a register file's read data into the cursor's state clock gate enable (engine 0),
and the worst hold path from the dispatcher into a scan input of engine 0's ingress buffer
at FF, in both modes. The layout has 729 um2 more cell area and 7,244 more hold buffers
(runs/flow-17.rst), and power rose by 0.7 mW.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 8543 s
   PASS  coverage     3 of 3 items passed, 8964 s
   PASS  gatesim      24 of 24 items passed, 11111 s
   PASS  ir           2 of 2 items passed, 13303 s
   PASS  slack        36 of 36 items passed, 13481 s
   PASS  mutants      2 of 2 items passed, 14342 s
   PASS  routing      6 of 6 items passed, 19202 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS buckram_dix: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

.. list-table:: Figures against whole-6
   :header-rows: 1

   * - figure
     - whole-6 (flow-16)
     - whole-7 (flow-17)
   * - setup slack, worst of both modes and three corners (ps)
     - +11.2
     - +18.2 (func, SS, a register file's read data into the cursor's state clock gate)
   * - hold slack, worst (ps)
     - +2.0
     - +7.4 (FF, the dispatcher into an ingress buffer register's scan input, both modes)
   * - power at TT on the full-load workload (mW)
     - 206.3
     - 206.9
   * - IR drop, VDD and VSS (limit 2.4%)
     - 2.13% and 2.25%
     - 2.20% and 2.12%
   * - stream bytes a cycle
     - 63.36
     - 63.27
   * - first write latency (cycles)
     - 15
     - 15
   * - line and branch coverage
     - 98.9% and 98.5%
     - 98.9% and 98.5%
   * - mutants caught, all and control
     - 26 of 30 and 17 of 20
     - 26 of 30 and 17 of 20 (2 of the main draw proved equivalent)
   * - cells after synthesis (size check)
     - 187,199
     - 187,663
   * - cell area after layout (um2)
     - 36,878
     - 37,607
   * - die and core area (um2)
     - 70,686 and 68,360
     - 70,686 and 68,360
   * - routing violations, drc violations
     - 0 and 0
     - 0 and 0

The mutants check proved mutant 26 equivalent again (the proof took 54 s of its 68 CPU
seconds). The survivors are 6, 15, 22 and 27 in the main draw, and 91, 92 and 103 in
control logic. Control survivor 92 inverts the pool's hold of a reservation while an item
of its connection is queued, for one pool slot of engine 2, and no bench case catches it
yet (tb/README.rst, Mutants the runs leave alive).

The project's scripts all pass: reset from X (RTL and routed netlist, no output unknown
after reset), SLVT share (6.87% after synthesis, 29.07% of the routed layout's logic cells,
at most 32%), utilization (74.2% cells and 19.0% macros in the core, bands at 91.4% to
96.1%), and the power ratios on the routed netlist with TT parasitics (idle 7.7%, one
engine 31.6% of full load, at most 15% and 40%). The routed SLVT share rose again, from
27.69% on flow-16, and is 2.9 points below the limit. Its cause was not looked into here.

Not checked here: antenna (the kit has no antenna rules), levels and faults (nothing to
judge), drc outside the 146 of 726 windows that the command draws, and the bench's cases
run only with their plusargs. The bench of this run is that of b34ebd9, without the
finished-lists case that ``starvation`` gained after it (function-15).
