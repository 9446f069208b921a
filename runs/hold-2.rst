Runs hold-1 and hold-2: delay cells for hold repair
===================================================

The routed layout of flow-17 held 74.5% of the core in placed cells, taps and macros,
over the 74% that the floorplan and scan target script allows (66% at the start plus 8
points). We laid out commit 917b21c again on a fresh machine (flow-18, eight threads); its
figures equal flow-17's. In its routed netlist, 30,124 of the cells are hold buffers
(BUFx2 and BUFx4), and 17,150 of the buffer chains end at a scan input (SI) of the next
flop in a chain. Shift mode needs those paths padded, so the padding has to stay and only
its area can shrink.

The kit's delay cells HB1xp67 to HB4xp67 are barred with the other weak cells (the
``*xp*`` pattern of the flow's set_dont_use). Their delay per area beats that of BUFx2 at the
fast corner (13 ps for 0.058 um2 against 15 ps for 0.073 um2, RVT, smallest load). Both runs
start at the clock tree stage from flow-18's scan database, with four threads, and open the
delay cells to hold repair alone, at the tree, at global route and in the ECO.

.. list-table::
   :header-rows: 1

   * - figure
     - flow-18 (buffers only)
     - hold-1 (HB1 to HB4)
     - hold-2 (HB1 and HB2)
   * - hold cells at the tree stage
     - 15,705
     - 11,345
     - 12,901
   * - design area after the tree (um2)
     - 49,174
     - 48,688
     - 48,749
   * - setup after global-route repair (ps)
     - +3.9
     - -1.2
     - +8.9
   * - final setup and hold by the flow's extraction (ps)
     - +15.6 and +9.2
     - +2.5 and +11.5
     - +4.0 and +10.3
   * - placed cells, taps and macros over the core
     - 74.5%
     - 73.5%
     - 73.2%

In hold-1 the worst setup path ran from ``s_axis_tvalid`` into the dispatcher through an
HB4xp67 that the ECO's hold pass had added (113 ps at SS). The two slower cells are
therefore left barred, and the flow takes hold-2's setting (commit 67a2ec5). Both layouts
route with no violation. Neither was signed off; the next layout carries the setting.
