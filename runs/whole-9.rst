whole-9: whole sign-off run on flow-23, stopped unfinished
==========================================================

The sign-off command ran whole on the routed layout of flow-23 (commit d71797e, the ninth
change with its bench cases), four checks at a time, with ``--record`` (``make signoff
SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record SIGNOFF_OUT=build/signoff-whole-9``). It started at
12:59 UTC. We stopped it unfinished at 16:40 UTC, after 3 hours 41 minutes, so that the
command's mutants check could run alone on the bench with the cases that its draw called for
(run mutants-9) before the session's end. It wrote no report.json, no verdict and no
record. The command lets its large steps run side by side
only while their memory estimates fit 80% of the machine, and for most of the run one step
ran at a time (the gate-level activity build alone took over half an hour). The project's
scripts that ``make signoff`` runs after the command were run by hand on its netlist
instead (runs/README.rst).

The checks that ended, from the command's log:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 78 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  structure    7 of 7 items passed, 167 s
   PASS  equiv        6 of 6 items passed, 1906 s
   PASS  crossings    8 of 8 items passed, 2100 s
   PASS  grid         7 of 7 items passed, 4366 s
   PASS  bench        16 of 16 items passed, 4412 s
   PASS  coverage     3 of 3 items passed, 4841 s
   PASS  placement    4 of 4 items passed, 5105 s
   PASS  rtl          7 of 7 items passed, 6111 s
   PASS  gatesim      24 of 24 items passed, 6448 s
   PASS  macros       11 of 11 items passed, 7886 s
   PASS  electrical   13 of 13 items passed, 8262 s
   PASS  parasitics   3 of 3 items passed, 8271 s
   PASS  slack        36 of 36 items passed, 8285 s
   PASS  corners      11 of 11 items passed, 8285 s
   PASS  power        4 of 4 items passed, 8591 s
   PASS  drc          3 of 3 items passed, 8999 s
   OPEN  mutants      1 of 2 items passed, 10119 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

Not ended: lvs, ir, routing, sdc, clocks, constrained, exceptions, goals and the checks
that judge nothing here (levels, faults, record). The constraint audits of both modes at SS
had run for about 85 minutes, and lvs, ir and routing waited for memory behind them. The
IR, lvs and routing checks ran on their own instead (runs ir-23, lvs-23 and routing-23,
all pass).

The figures below are read from the checks' own reports, since the run wrote none of its
own. The worst setup path runs from s_axis_tvalid, whose budget starts at the clock pin
that the port's reference names, through four hold buffers into the dispatcher's beat
register. Power is the sum of the power check's instance table plus the 92 mW that the
SRAMs count, the way whole-8's figure is made up (118.96 and 92.00 mW there).

.. list-table:: Figures against whole-8
   :header-rows: 1

   * - figure
     - whole-8 (flow-22)
     - whole-9 (flow-23)
   * - setup slack, worst of both modes and three corners (ps)
     - +4.2
     - +1.6 (func, SS, s_axis_tvalid into u_dispatcher.beat_data)
   * - hold slack, worst (ps)
     - +8.5
     - +7.8 (FF, both modes)
   * - power at TT on the full-load workload (mW)
     - 211.0
     - 214.7
   * - IR drop, VDD and VSS (limit 2.4%)
     - 1.50% and 1.78%
     - 1.52% and 1.90% (run ir-23, the IR check alone)
   * - stream bytes a cycle
     - 63.85
     - 63.85, with write responses 256 cycles after the last W beat
   * - mutants caught, all and control
     - 25 of 30 and 16 of 20
     - 23 of 30 and 16 of 20

Mutants
-------

The ninth change's RTL gives a new draw. Mutant 11 (an engine register's access error
inverted) was proved equivalent. Survivors 15, 22, 26 and 27 change the expressions that
tb/README.rst judges, 26 again without a proof that ended within the command's bounds. The
new survivors are:

- 4: position 54 of engine 2's data tag queue with tag bit 3 stuck at 0. No bench case gave
  an error response to the burst in that position of a connection whose index has bit 3
  set.
- 7: the cursor's PLEN bound of 24 lowered to 16. The command's proofs (20 and 75 CPU
  seconds) did not end. By our reading of the RTL the bound is implied by the compare of
  PLEN with the header length (every PDU type, at least 24) and with PDO (H2CData, at least
  24), whose bytes come before PLEN's, so the mutant changes no output.
- 12: the metadata stage's output valid held only for the cycle after the RAM read. With 16
  metadata tags no bench case left a line waiting at the stage output.

Control survivors are 91, 92 and 104, as in whole-8, and 107, new: engine 2's metadata tag
queue written at every position but the one due. No bench case gives an error response to a
metadata burst whose position last held another transfer's tag.

The tag position cases of ``transfers`` and the metadata stall case of ``backpressure``
(commits d54ea3f and 5043fe4) were written for survivors 4 and 12 and fail on local copies
of the RTL with those changes in every engine (tb/README.rst). The command's mutants check
run alone on the bench with them (mutants-9, 21 minutes, six jobs) caught 4 in
``transfers`` and 12 in ``backpressure``: 25 of 30 in the main draw and 16 of 20 control
mutants, still open, since the proofs of 7 and 26 again did not end within the command's
bounds.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1259 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
