whole-8: whole sign-off run on flow-22, SIGNOFF OPEN on the mutants check
=========================================================================

The sign-off command ran whole on the routed layout of flow-22 (commit 5f86692, whose
design inputs equal those of 2ffecfa), four checks at a time, with ``--record`` (``make
signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record``). It started at 04:47 UTC in the 42 GB
memory group and the command ended after 5 hours 40 minutes (20,421 s). Our own mutants-8, timing-22b and
function-8 runs shared the machine with it (runs/README.rst). The project's scripts ran
after it in the same target.

The verdict is SIGNOFF OPEN: 27 checks pass, mutants is open on the listed tool item, and
frozen, antenna, rebuilt, levels, faults and record have nothing to judge. The routing
check came last: it checked tiles 17 and 21 again in strips, since the router's checker
marks false violations at its tiles' edges, and passed 6 of 6. The record check writes its
17 figures to runs/signoff.csv, which this run generated and which is committed as written.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 78 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  structure    7 of 7 items passed, 170 s
   PASS  equiv        6 of 6 items passed, 3413 s
   PASS  lvs          7 of 7 items passed, 4648 s
   PASS  bench        16 of 16 items passed, 5899 s
   PASS  coverage     3 of 3 items passed, 6794 s
   PASS  rtl          7 of 7 items passed, 7816 s
   PASS  gatesim      24 of 24 items passed, 8295 s
   PASS  power        4 of 4 items passed, 9202 s
   PASS  crossings    8 of 8 items passed, 9245 s
   PASS  placement    4 of 4 items passed, 9264 s
   PASS  grid         7 of 7 items passed, 9322 s
   PASS  macros       11 of 11 items passed, 9684 s
   PASS  ir           2 of 2 items passed, 9967 s
   PASS  electrical   13 of 13 items passed, 10224 s
   PASS  parasitics   3 of 3 items passed, 10247 s
   PASS  slack        36 of 36 items passed, 10270 s
   PASS  corners      11 of 11 items passed, 10272 s
   PASS  drc          3 of 3 items passed, 11205 s
   OPEN  mutants      1 of 2 items passed, 12400 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  exceptions   3 of 3 items passed, 18667 s
   PASS  clocks       16 of 16 items passed, 18671 s
   PASS  constrained  19 of 19 items passed, 18672 s
   PASS  sdc          21 of 21 items passed, 18674 s
   PASS  routing      6 of 6 items passed, 20421 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN buckram_dix (not signed off): 27 passed; open: mutants; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

The mutants check is open on the item that signoff/pending lists as a tool item. The
main draw caught 25 of 30 against a bar of 26, because the command's equivalence proof of
mutant 26 (the cursor's DATAO compare after the data, argued equivalent in tb/README.rst)
did not end within its bounds of 20 and 72 CPU seconds, so the mutant counted as a
survivor. On the RTL of flow-17 the proof of that mutant ended in 54 s (whole-7). The control draw caught 16 of
20. Its survivor 102 is caught by the clear cases that the bench gained after this run's
commit (function-8 on 231afd7: 17 of 20), and the other survivors are argued in
tb/README.rst. scripts/mutant_survivors.py passes on function-8's table.

.. list-table:: Figures against whole-7
   :header-rows: 1

   * - figure
     - whole-7 (flow-17)
     - whole-8 (flow-22)
   * - setup slack, worst of both modes and three corners (ps)
     - +18.2
     - +4.2 (func, SS, m_data_wready into the data merge's skid register)
   * - hold slack, worst (ps)
     - +7.4
     - +8.5 (FF, engine 3's descriptor pool into its P4 register, both modes)
   * - power at TT on the full-load workload (mW)
     - 206.9
     - 211.0
   * - IR drop, VDD and VSS (limit 2.4%)
     - 2.20% and 2.12%
     - 1.50% and 1.78%
   * - stream bytes a cycle
     - 63.27
     - 63.85
   * - first write latency (cycles)
     - 15
     - 15
   * - mutants caught, all and control
     - 26 of 30 and 17 of 20
     - 25 of 30 and 16 of 20 (1 of the main draw proved equivalent)

Setup slack is thin: the worst path runs from the input m_data_wready into the data
merge's skid register (func, SS, +4.2 ps), as at the flow's own final stage (+4.7 ps).
The worst hold path runs from a register of engine 3's descriptor pool into the engine's
P4 register at FF (+8.5 ps), 0.9 ps below the flow's figure.

The project's scripts, run on the same layout beside the command (the sign-off netlist of
this run for reset from X and power): handoff-check (LEF, both Liberty models, both modes'
constraints read with no warning), reset from X (RTL and netlist, no output unknown after
reset), SLVT share (8.15% after synthesis, 23.97% of the routed layout's logic cells, at most
32%), utilization (core 93.0%, bands 91.3% to 95.5%), and the power ratios with TT
parasitics (idle 7.6% and one engine 32.0% of the full load's 140.06 mW of standard cells,
at most 15% and 40%) all pass.The same scripts then ran in the target after the command, with the same results.

Not checked here: antenna (the kit has no antenna rules), levels and faults (nothing to
judge), drc outside the 157 of 782 windows that the command draws, and the bench's cases run
only with their plusargs. The bench of this run is that of 5f86692, without the clear cases
on every engine of 21c8c04.
