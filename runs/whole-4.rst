whole-4: whole sign-off run with the figures recorded
=====================================================

The sign-off command ran whole on the routed layout of flow-14 (commit 18036c9, RTL of
ce7b7d6), four checks at a time, with ``--record`` (``make signoff SIGNOFF_FLAGS=--record``).
It started at 11:58 UTC and ended after 4 hours 12 minutes, at a peak of about 41 GB in
its memory group. The project's scripts ran after it in the same target.

The verdict is SIGNOFF OPEN: 27 checks pass, and the one that fails, mutants, was listed
in signoff/pending at that commit. The record check writes its 17 figures to
runs/signoff.csv, which this run generated and which is committed as written, so the next
whole run is compared with them. whole-3's record error is gone.

The mutants figure is that of the bench at 18036c9, 25 of 30, since the checkout of this
run did not yet hold the reserved alias case. On the bench with that case, the check run
alone (mutants-10) catches 26 of 30 and 17 of 20, and the pending row was removed.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 1012 s
   PASS  coverage     3 of 3 items passed, 5461 s
   PASS  bench        16 of 16 items passed, 5560 s
   PASS  gatesim      24 of 24 items passed, 7829 s
   PASS  lvs          7 of 7 items passed, 7907 s
   PASS  ir           2 of 2 items passed, 9101 s
   PASS  slack        36 of 36 items passed, 9258 s
   PASS  drc          3 of 3 items passed, 9595 s
   OPEN  mutants      1 of 2 items passed, 10558 s
   PASS  routing      6 of 6 items passed, 15122 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN buckram_dix (not signed off): 27 passed; open: mutants; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Recorded figures against whole-3
   :header-rows: 1

   * - figure
     - whole-3
     - whole-4
   * - setup slack (ns)
     - 0.0099
     - 0.009859
   * - hold slack (ns)
     - 0.0095
     - 0.009462
   * - power at TT (mW)
     - 205.38
     - 205.38
   * - stream bytes a cycle
     - 63.28
     - 63.28
   * - first write latency (cycles)
     - 15
     - 15
   * - cells after synthesis
     - 188,774
     - 188,774
   * - die and core area (um2)
     - 70,686 and 68,360
     - 70,686 and 68,360

The project's scripts all pass: reset from X (RTL and routed netlist, no control output
unknown), SLVT share (8.46% after synthesis, 27.18% of the routed layout), band
utilization (74.1% cells and 19.0% macros in the core), and the power ratios on the routed
netlist with TT parasitics (idle 7.6%, one engine 32.2% of full load).

Not checked here: antenna (the kit has no antenna rules), levels and faults (nothing to
judge), and drc outside the 146 of 726 windows that the command draws.
