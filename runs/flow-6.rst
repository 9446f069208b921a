Runs flow-6 to flow-9: the grid, the V0 markers and the pool fix
=================================================================

Flow-4 met timing, but sign-off failed it on static IR and DRC (runs power-2 and decks-1).
Flow-6 changed the grid and the router's bottom layer, flow-7 and flow-8 mended the ECO, and
flow-9 carried the RTL fixes of dc35eec through the same flow.

Static IR
---------

Power-2 read 9.97% on VDD and 12.95% on VSS against 2.4%, worst at the regfiles in the west
corners. Three causes showed in copies of its analysis with one input changed at a time
(run ir-1):

- The SRAMs counted 264.6 mW: the kit's placeholder Liberty tables (172.6 mW) and, on top,
  the limits' 92 mW, which the requirements give as the whole SRAM power for IR.
- Each bump fed its straps at three points, although the whole strap under the 16 um pad is
  the feed.
- The M8 and M9 mesh, 1.6 um straps at a 10 um pair pitch, spread the current poorly at the
  block's 3 W/mm2.

.. code-block:: text

   VSS, flow-4                                          90.6 mV
   feed points every 2 um under each pad                72.5 mV
   M8 and M9 resistance halved                          57.8 mV
   SRAMs at 92 mW, with the feed points                 28.2 mV
   all three                                            19.1 mV

We gave sign-off a copy of the SRAM Liberty without its power tables (make macro-views), took
M8 and M9 to 1.9 um straps at a 6 um pair pitch (the layers allow 2 um), let seven bump
columns stand where seven fit the die at the 50 um pitch, and fed each strap every 2 um under
its pad. On flow-6, sign-off's IR check passed (run ir-2):

.. code-block:: text

   ir drop/VDD pass 2.0619 % (at most 2.4), 14.4 mV at sram_clock_buffer_26 (6.588, 181.17)
   ir drop/VSS pass 2.2204 % (at most 2.4), 15.5 mV at sram_clock_buffer_0 (6.588, 34.02)

The margin is small. The worst points are the SRAM clock buffers at the west edge, beside a
bump, so the rest of the drop lies in the lower straps and vias there.

V0 markers
----------

Decks-1 found six V0.M1.AUX.3 markers in 146 of 726 windows. Each lay where the router had
drawn an M1 wire or patch over a cell's M1 pin, so that the M1 around the cell's V0 was no
longer exactly its width. From flow-6 on, signal wires start at M2 and reach the pins by vias.
M1 had carried 7,749 um of 1.96 m of signal wire in flow-4. DRC has not been run again since.

ECO
---

Flow-6 ended at -2.2 ps with one hold buffer (BUFx2) driving an SRAM's wide mask pins at 575
ps of slew. Flow-7 repaired design rules and hold again after the first hold pass. The second
pass reported no violation and still added 3,983 buffers for the 10 ps margin, which took the
core to 74.3%. Flow-8 keeps only the design-rule repair, which resized that one buffer.

.. list-table::
   :header-rows: 1

   * - run
     - final setup (ps)
     - hold at FF (ps)
     - design-rule violations
     - utilization
   * - flow-4
     - +3.8
     - +9.9
     - 0
     - 73.5%
   * - flow-6
     - -2.2
     - +9.2
     - 1 (slew)
     - 73.9%
   * - flow-7
     - -1.9
     - +9.3
     - 0
     - 74.3%
   * - flow-8
     - -2.2
     - +9.2
     - 0
     - 73.9%
   * - flow-9
     - +1.6
     - +8.9
     - 0
     - 73.5%

Flow-9 is the RTL of dc35eec through the flow of flow-8. The worst setup path of flow-6 and
flow-8 ran from s_axis_tvalid through five hold buffers into the dispatcher's beat registers:
the port's hold at FF and its setup at SS share those paths, so the margin there stays thin.
