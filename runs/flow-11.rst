Run flow-11: slew on the scan enable tree
=========================================

Flow-9 and flow-10 failed sign-off's electrical check on the same 61 scan enable (SE) pins of
the descriptor intake's item and entry registers. Flow-10's ECO repairs design rules with a
20% slew margin, yet the pins still read 409 ps against the 320 ps limit (run timing-7),
and the flow's own report listed none of them.

Cause
-----

Both mode constraint files hold scan_en by case analysis (0 in func, 1 in shift), so the
whole enable tree is constant in every timing scene of the flow. The timer gives a constant
net no transition at its driver, and the repair then sees only the wire's own degradation.
Timing flow-10's final database with the flow's scenes and its own extraction gave:

.. code-block:: text

   rebuffer2270/Y                                      0.0 ps
   u_descriptor_intake.item_data[127]$_DFFE_PP_/SE   120.8 ps
   net2270: 17 loads, 32.3 fF of wire, from (144, 205) to (245, 111)

Sign-off checks slew on constant nets too, and read 391 ps at rebuffer2270/Y (an INVx2) and
up to 415 ps at the pins it drives (run timing-6, func and shift at SS):

.. code-block:: text

   u_descriptor_intake.item_data[127]$_DFFE_PP_/SE    0.320000    0.414579   -0.094579 (VIOLATED)
   rebuffer2270/Y                          0.320000    0.391241   -0.071241 (VIOLATED)

Fix
---

The ECO's design-rule repair and the final report now run with scan_en free in both modes,
and the modes' values are set again afterwards (flow/design_rules.tcl). With the tree
visible, the repair found 27 slew violations, resized 25 cells and added 21 buffers on 20
nets. The flow's estimate at rebuffer2270/Y fell from 425 ps to 166 ps. The earlier stages
still repair with scan_en held, since changing them would redo the whole layout.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - flow-10 (timing-7)
     - flow-11 (timing-8)
   * - worst slew at SS
     - 409 ps (61 pins over 320)
     - 253 ps (none over)
   * - setup, worst of both modes
     - +2.1 ps
     - +1.1 ps
   * - hold, worst of both modes
     - +7.7 ps
     - +8.1 ps
   * - flow's own final setup and hold
     - -0.8 ps, +8.9 ps
     - +0.4 ps, +8.0 ps

Electrical, slack, parasitics and corners pass on flow-11. The worst slew is now on a
parser register's SE pin:

.. code-block:: text

   g_engine[1].u_engine.u_pdu_parser.seed_select[30]$_DFFE_PP_/SE    0.320000    0.253328    0.066672 (MET)

Setup margin stays near 1 ps. The scan enable ports are timed in neither mode, as before.
