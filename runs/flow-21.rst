Run flow-21: the layout of the eighth RTL change
================================================

The eighth change since the freeze mends eight faults seen at the ports and lifts the rate
(doc/plan.rst, RTL freeze): data beyond the last entry, an entry where a context is due,
clears that wait for an item or end before the last write response, the transfer that an
error response marks, the PDO 255 digest range, STATUS.drained, and the credit turns of the
pool. Commit 850330f adds the pool fill that closes the order the plan had left open. Every
fault has a bench case that fails on the RTL of 917b21c (tb/README.rst).

Flow-21 takes commit 850330f from synthesis (four threads) through the layout stages (eight
threads) to GDS. Its first final stage read setup 1.1 ps short, and the stage's new check
refused it:

.. code-block:: text

   FAIL setup_slack ss_func: -1.103 ps
   Startpoint: desc_data[43] (input port clocked by clk)
   Endpoint: u_descriptor_intake.entry_data[43]$_DFFE_PP_
     51.4  831.7 ^ port_buffer88037/Y (BUFx2_ASAP7_75t_R)
     68.5  900.2 ^ hold78007/Y (HB2xp67_ASAP7_75t_R)
     90.5  990.7 ^ input97/Y (HB2xp67_ASAP7_75t_R)

The ECO's hold pass, with the delay cells open (run hold-2), had resized the descriptor
inputs' port buffers into HB2xp67. Commit 23e41b8 keeps that pass to buffers, and the ECO,
its reroute and the final stage ran again from the routed database. CI run ci-10, a fresh
clone of 69576eb, laid out the first form byte for byte and failed its final step the same
way.

.. list-table::
   :header-rows: 1

   * - figure
     - flow-17 (90fd8fe)
     - flow-21 (850330f, ECO of 23e41b8)
   * - cells and registers after synthesis
     - 187,691 and 44,285
     - 200,028 and 46,625
   * - synthesis estimate of the clock miss
     - 188 ps
     - 136 ps
   * - die and core (um)
     - 325.62 by 217.08, core 321.30 by 212.76
     - 332.10 by 221.40, core 327.78 by 217.08
   * - setup slack placed, SS
     - +9.3 ps
     - -1.5 ps
   * - overflow at the first global route, after repair
     - 785 and 704
     - 623 and 583
   * - setup and hold after global-route repair
     - +3.9 and +9.1 ps
     - +0.6 and +10.0 ps
   * - final setup and hold by the flow's extraction
     - +15.6 and +9.2 ps
     - +1.6 and +9.8 ps
   * - hold cells, summed from the repair logs
     - 30,127 buffers
     - 26,863 (21,460 of them HB1xp67 and HB2xp67)
   * - placed cells, taps and macros over the core
     - 74.5%
     - 73.7%
   * - SLVT share after synthesis and routed
     - 6.87% and 29.07%
     - 8.69% and 29.43%
   * - routing violations after the ECO's reroute
     - 0
     - 0, and no unrouted net

The worst final path is a descriptor input into the intake (+1.6 ps), with 370 ps of input
delay, and the next ones run within the PDU parser. The floorplan and scan target script
and the band utilization script pass on the routed layout. The setup slack is thin: the
sign-off command's extraction has read the worst path 2.6 to 6.1 ps better than the flow's
on flow-16 and flow-17, and its timing check on this layout is run timing-21.

No whole sign-off run has been made on flow-21. The outline grew with the netlist, so the
bump array of the sign-off configuration was written again for it (7 by 5 bumps, commit
ecda9fb), and IR drop and power have not been measured on it.

Flow-22
-------

In the four-state reset check on flow-21's synthesized netlist, ``desc_credit_valid``,
``_conn`` and ``_kind`` were unknown after reset: the pool's new turns read the P1 lane's
index, which holds no value until the first lane passes. Commit 2ffecfa has them wait for a
lane at P1, and flow-22 lays it out from synthesis with eight threads.

.. list-table::
   :header-rows: 1

   * - figure
     - flow-21
     - flow-22 (2ffecfa)
   * - cells and registers after synthesis
     - 200,028 and 46,625
     - 200,908 and 46,629
   * - setup slack placed, SS
     - -1.5 ps
     - -27.2 ps
   * - overflow at the first global route, after repair
     - 623 and 583
     - 876 and 843
   * - final setup and hold by the flow's extraction
     - +1.6 and +9.8 ps
     - +4.7 and +9.4 ps
   * - hold cells
     - 26,863
     - 27,434
   * - placed cells, taps and macros over the core
     - 73.7%
     - 73.3%
   * - SLVT share after synthesis and routed
     - 8.69% and 29.43%
     - 8.15% and 23.97%

The outline and the bump array are those of flow-21. The reset check from X, the SLVT share,
the band utilization and the floorplan and scan target script pass on flow-22. The worst
final path runs from the PDU parser's lane record into the cursor's guard seed. No whole
sign-off has been run on it; the slack check alone (timing-22) was started on it.
