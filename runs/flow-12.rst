Run flow-12: the tail fix laid out
==================================

The engine change of 7695393 keeps the data of an H2CData PDU that ends in the lane where the
next header fails its length check (``errors +tail_cases``, tb/README.rst). It adds one
register an engine at P3 and changes the drop term of P4. Flow-12 takes that RTL through the
whole flow with the ECO of flow-11, on the same scripts and eight threads.

.. list-table::
   :header-rows: 1

   * - figure
     - flow-9 and flow-11 (dc35eec)
     - flow-12 (7695393)
   * - cells and registers after synthesis
     - 181,817 and 43,213
     - 182,265 and 43,217
   * - setup slack placed, SS
     - +11.2 ps
     - +5.5 ps
   * - setup slack after the scan stitch, SS
     - -102.7 ps
     - -130.7 ps
   * - final setup and hold by the flow's extraction
     - +0.4 ps and +8.0 ps (flow-11)
     - +1.1 ps and +9.0 ps
   * - sign-off setup and hold
     - +1.1 ps and +8.1 ps (timing-8)
     - +8.9 ps and +5.0 ps (timing-9)
   * - worst slew at SS by sign-off
     - 253 ps
     - 214 ps
   * - routing violations after the ECO's reroute
     - 0
     - 0
   * - SLVT share of logic cells
     - 24.56% (flow-9)
     - 26.11%

The 448 more cells come from synthesis choices across the engines, not from the one register
each; placement and repair absorb the difference. Setup margin at sign-off rose to 8.9 ps,
and hold fell to 5.0 ps at FF.

Chain 15's ring_clk tail is ordered by place, and in flow-12 it ends on
u_reset_control.u_ring_sync.stage2, the last stage of the ring reset synchronizer, so the
crossing entry for the tail names that flop (signoff/buckram_dix.toml).
