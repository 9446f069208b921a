whole-11: whole sign-off run on flow-24, stopped unfinished
===========================================================

The sign-off command ran whole on the routed layout of flow-24 (commit 135c9f4: the RTL of
the tenth change, c438400, and the bench with the eight-entry case), six checks at a time,
with ``--record`` (``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record
SIGNOFF_OUT=build/signoff-whole-11``). It started at 02:14 UTC in the 42 GB memory group.
We stopped it unfinished at 06:03 UTC, after 3 hours 49 minutes, so that the session's
work could land. It wrote no report.json, no verdict and no record. At the stop the
constraint audits (exceptions, constrained, clocks and sdc) had run for over 100 minutes,
in two timing sessions, while ir and routing had written their scripts and had no process
running. The project's scripts that ``make signoff``
runs after the command were run by hand on flow-24 instead (scripts-24 in runs/README.rst).

The checks that ended, from the command's log (20 passed, mutants open, three with nothing
to judge):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 94 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 96 s
   PASS  structure    7 of 7 items passed, 227 s
   PASS  grid         7 of 7 items passed, 961 s
   PASS  placement    4 of 4 items passed, 1009 s
   PASS  equiv        6 of 6 items passed, 1746 s
   PASS  bench        16 of 16 items passed, 3548 s
   PASS  coverage     3 of 3 items passed, 3743 s
   PASS  gatesim      24 of 24 items passed, 4690 s
   PASS  rtl          7 of 7 items passed, 4754 s
   PASS  drc          3 of 3 items passed, 6235 s
   PASS  parasitics   3 of 3 items passed, 6544 s
   PASS  electrical   13 of 13 items passed, 6545 s
   PASS  macros       11 of 11 items passed, 6555 s
   PASS  slack        36 of 36 items passed, 6566 s
   PASS  corners      11 of 11 items passed, 6569 s
   PASS  crossings    8 of 8 items passed, 6595 s
   PASS  lvs          7 of 7 items passed, 6692 s
   OPEN  mutants      1 of 2 items passed, 6826 s
   PASS  power        4 of 4 items passed, 7515 s

The mutants check is open on the item that signoff/pending lists as a tool item, with the
draw and every verdict of function-25: 25 of 30 in the main draw (survivors 7, 15, 22, 26
and 27) and 16 of 20 in control logic (91, 92, 104 and 107). The bench check counted 44 s
for the twelve runs beside the other checks.

The slack check passed. Its reports give these worst slacks (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +4.9
     - +90.5
     - +137.9
     - +13.2
     - +11.1
     - +8.9
   * - shift
     - +4,487.5
     - +4,618.9
     - +4,691.3
     - +13.2
     - +11.1
     - +8.9

The worst setup path runs from ``desc_valid``, whose input budget the constraints set, into
``u_descriptor_intake.entry_data`` at SS. The worst hold path lies inside engine 2's ingress
buffer at FF. On flow-23 (whole-10) the worst were +1.6 ps of setup, from ``s_axis_tvalid``,
and +7.8 ps of hold.
