whole-10: whole sign-off run on flow-23, SIGNOFF OPEN on the mutants check
=========================================================================

The sign-off command ran whole on the routed layout of flow-23 (commit 6f38d4b, whose RTL,
constraints and flow equal those of c185dcd, with the bench of d54ea3f: the tag position
and metadata stall cases that whole-9's bench lacked), four checks at a time, with ``--record``
(``make signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record SIGNOFF_OUT=build/signoff-whole-10``).
It started at 18:09 UTC in the 42 GB memory group, alone on the machine, and the command
ended after 4 hours 59 minutes (17,911 s). The project's scripts ran after it in the same
target and all passed.

The verdict is SIGNOFF OPEN: 27 checks pass, mutants is open on the listed tool item, and
frozen, antenna, rebuilt, levels, faults and record have nothing to judge. The record check
wrote 17 figures to runs/signoff.csv, which this run generated and which is committed as
written.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  structure    7 of 7 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 365 s
   PASS  placement    4 of 4 items passed, 632 s
   PASS  grid         7 of 7 items passed, 1960 s
   PASS  crossings    8 of 8 items passed, 3651 s
   PASS  coverage     3 of 3 items passed, 4722 s
   PASS  bench        16 of 16 items passed, 4892 s
   PASS  macros       11 of 11 items passed, 5009 s
   PASS  rtl          7 of 7 items passed, 5760 s
   PASS  gatesim      24 of 24 items passed, 6674 s
   PASS  power        4 of 4 items passed, 7950 s
   PASS  electrical   13 of 13 items passed, 8109 s
   PASS  parasitics   3 of 3 items passed, 8119 s
   PASS  slack        36 of 36 items passed, 8130 s
   PASS  corners      11 of 11 items passed, 8132 s
   PASS  drc          3 of 3 items passed, 9186 s
   OPEN  mutants      1 of 2 items passed, 10260 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  ir           2 of 2 items passed, 14599 s
   PASS  exceptions   3 of 3 items passed, 15639 s
   PASS  constrained  19 of 19 items passed, 15643 s
   PASS  clocks       16 of 16 items passed, 15644 s
   PASS  sdc          21 of 21 items passed, 15646 s
   PASS  lvs          7 of 7 items passed, 15903 s
   PASS  routing      6 of 6 items passed, 17911 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN buckram_dix (not signed off): 27 passed; open: mutants; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

The mutants check is open on the item that signoff/pending lists as a tool item. The main
draw caught 25 of 30 against a bar of 26, as in mutants-9: the survivors are 7, 15, 22, 26
and 27, all argued in tb/README.rst, and the command's proofs of 7 and 26 again did not end
within its bounds. The control draw caught 16 of 20 (survivors 91, 92, 104 and 107).
scripts/mutant_survivors.py passes on this run's table.

The figures come from the run's report.json and, for the slack, from the slack check's
tables (the worst row of every mode and corner).

.. list-table:: Figures against whole-8
   :header-rows: 1

   * - figure
     - whole-8 (flow-22)
     - whole-10 (flow-23)
   * - setup slack, worst of both modes and three corners (ps)
     - +4.2
     - +1.6 (func, SS, s_axis_tvalid into u_dispatcher.beat_data)
   * - hold slack, worst (ps)
     - +8.5
     - +7.8 (FF, both modes)
   * - power at TT on the full-load workload (mW)
     - 211.0
     - 214.6
   * - IR drop, VDD and VSS (limit 2.4%)
     - 1.50% and 1.78%
     - 1.52% and 1.90%
   * - stream bytes a cycle
     - 63.85
     - 63.85, with write responses 256 cycles after the last W beat
   * - RTL bench time, twelve runs (s; the command's bound is 40)
     - 
     - 39.3
   * - cells after synthesis, by the command's count
     - 200,880
     - 219,702
   * - die (um)
     - 
     - 341.82 by 227.88, 73.2% of the core in cells and macros
   * - mutants caught, all and control
     - 25 of 30 and 16 of 20
     - 25 of 30 and 16 of 20

The bench took 39.3 s in this run against 34.1 s in whole-9, whose bench lacked the tag
position and metadata stall cases, with the check sharing the machine with the command's
other steps; the command bounds the
twelve runs at 40 s together, so the bench has little room for more cases.
