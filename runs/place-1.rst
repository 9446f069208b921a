First placement of the whole design
===================================

The RTL was synthesized, floorplanned, swapped to scan flops and placed at SS with all 28
macros. The RTL was still being finished, so the figures below describe its state at the time of
the run, not the planned design. Placement works at this size (four minutes from RTL to placed
DEF on four threads), and the floorplan and scan targets script passes on the result. Timing does
not: the RTL is more than five times the planned size, and the PDU parser and the ingress buffer
hold paths of two to three clock periods.

What was run
------------

.. code-block:: text

   make place                # synthesis, module map, floorplan, scan swap, placement
   make picture              # runs/placed.png
   make check-floorplan      # floorplan and scan targets on the placed DEF
   make check-floorplan-selftest
   signoff run signoff/buckram_dix.toml --early build/flow/place/buckram_dix.def --out build/signoff-early

Synthesis read the slow-corner RVT and LVT libraries, kept every register under its RTL name and
polarity, and kept the 17 clock gates of the RTL. The floorplan stage sized the core from the
scan netlist, placed the macros, pins, taps and grid, and swapped every flop for its SDFH twin.
Placement was timing driven, with design-rule repair, setup repair and legalization, under the
functional constraints (5 % derates on cells and nets, 10 % on the SRAMs, 22 ps of setup
uncertainty, ideal clocks).

Figures
-------

================================  ==============================================
Synthesis                         421,873 cells, 73,689 registers
Area after synthesis              70,259 um2, of which 12,674 um2 are macros
Clock estimate of synthesis       740 ps missed by 1,944 ps
LVT after synthesis               25,602 cells (6 %)
Scan netlist cell area            62,957 um2 (flops at SDFH size)
Core, die                         415.26 x 275.40 um, 419.58 x 279.72 um
Utilization at the floorplan      66.4 %
Utilization after placement       70.7 % (cells, taps and macros over the core)
Setup WNS, TNS at placement (SS)  -1,448.6 ps, -20,320 ns
Worst hold at placement           +14.2 ps (ideal clocks, before the tree)
LVT after placement repair        177,279 of 492,061 cells (36 %)
================================  ==============================================

Setup repair at placement removed 16,293 buffers, added 12,518 and resized 642,011 cells, of
which 496,926 changes were to the other threshold. A miss this large makes repair move most of
the design to LVT, so the share above says nothing yet about the final mix.

The floorplan stage prints its own derivation of the outline:

.. code-block:: text

   Floorplan: cells 62957.2 um2 (scan), macros 12965.9 um2, at 66 % need 115035.0 um2 of core
   Floorplan: core 415.260 x 275.400 um (114362.6 um2), die 419.580 x 279.720 um
   Channel fakeregfile_128x64: 210 pins 4.32 um, 146 inputs x 5 hold buffers 2.40 um, width 6.750 um
   Channel fakeram7_64x256: 521 pins 10.72 um, 265 inputs x 5 hold buffers 3.13 um, width 13.878 um
   Scan swap: 73689 flops

The core falls 0.6 % short of the target area because its row count is rounded to the one that
puts every macro pin on an M4 track.

The channel in front of each macro's pins was sized from its pin count (one M3 or M5 track per
pin) and five hold buffers per input: 6.75 um for a register file and 13.88 um for the staging
RAM. At this core width every engine's seven macros fit in half a row, so no register files
were stacked. The engine bands came out as follows.

====  ================  ===========================
Band  y (um)            Use of its free area
====  ================  ===========================
0     2.16 to 79.38     61.5 %
1     79.38 to 139.86   72.5 %
2     139.86 to 200.34  72.5 %
3     200.34 to 277.56  61.5 %
====  ================  ===========================

Synthesis names only registers by their path, so the band heights count the engines' registers
by engine and share the unnamed logic evenly. With four equal engines only the macro rows set the
difference between bands, and the placer still filled the inner bands eleven points more than
the outer ones.

Worst paths
-----------

All of the 20 worst paths run from the descriptor pool into the PDU parser of engine 0; in the
run before, with the RTL of an hour earlier, 18 of them stayed inside one parser, from its lane
register back to its own state, at the same slack.

.. code-block:: text

    slack ps  start module     end module   start -> end
     -1448.6  descriptor_pool  pdu_parser   g_engine[0].u_engine.u_descriptor_pool.data_item[99] -> g_engine[0].u_engine.u_pdu_parser.paused
     -1447.8  descriptor_pool  pdu_parser   g_engine[0].u_engine.u_descriptor_pool.data_item[99] -> g_engine[0].u_engine.u_pdu_parser.lane_out[234]
     -1340.5  descriptor_pool  pdu_parser   g_engine[0].u_engine.u_descriptor_pool.data_item[99] -> g_engine[0].u_engine.u_pdu_parser.state[29]

    paths  worst ps  start module -> end module
       20   -1448.6  descriptor_pool -> pdu_parser

By end module, over the worst 1,000 endpoints of the core clock:

================  ==========  ===============
End module        Endpoints   Worst slack ps
================  ==========  ===============
pdu_parser        275         -1,448.6
ingress_buffer    708         -1,162.0
cursor            4           -1,147.8
regfile_128x64    6           -1,094.9
engine            7           -1,068.3
================  ==========  ===============

The CRC loops, register to register inside each instance:

==============  =========  =====================
Module          Registers  Worst slack ps
==============  =========  =====================
digest_crc      140        -319.5 to -390.4
guard_crc       75         -142.5 to -202.9
==============  =========  =====================

An earlier run on the RTL of an hour before had its worst paths in the digest loop
(``u_pdu_parser.lane_out`` to ``u_digest_crc.loop_state``, -2,180 ps, about 90 XOR levels).
The CRC modules were rewritten in between, which took the loops to the figures above.

Causes in the RTL
-----------------

- The parser's worst paths run through about 60 cells into its ``paused``, ``state`` and
  ``lane_out`` registers, from its own lane register and from the descriptor pool's items: the lane's header checks and the PLEN
  accounting are resolved in the cycle that loads the next lane.
- 73,689 registers against the plan's figure of about 15,000. By path, an engine holds 4,589 at
  its own level, 3,858 in ``u_packer``, 3,402 in ``u_descriptor_pool``, 2,110 in
  ``u_ingress_buffer``, 1,139 in ``u_cursor`` and 991 in ``u_metadata_stage``. 421,873 cells is
  far above the 110,000 cells that sign-off fits on this machine in one level.
- The six register files of an engine are named ``g_engine[e].u_engine.g_regfile[i].u_regfile``;
  the floorplan takes index 0 to 5 as residue low and high, data cursor low and high and
  metadata cursor low and high, the order that ``engine.sv`` states.
- One edit of ``cursor.sv`` in between inferred a latch (``next_guard_close_seed_value``), which
  synthesis refused because no latch cell may be used; the next edit removed it.

Checks
------

``make check-floorplan`` passed on the placed DEF: outline 1.500, utilization 66.4 % at the
floorplan and 70.7 % placed, every band under 85 %, macro orientations (R0 south, MX north),
macros flush with the core edges, 1.08 um keep-outs with no row or cell inside, 592 pins west,
890 east and 311 north on their layers, signals on M1 to M7, 73,689 scan flops and no plain
flop. The chains are not stitched yet, so the script checked only that every scan input still
waits on its own flop. ``make check-floorplan-selftest`` fails the small bad floorplan in
``tests/cases`` on utilization, orientation, keep-out, pin side and signal layers, as it should.

Early sign-off
--------------

The early run of sign-off on the placed DEF of the run before (424,015 cells, the same
floorplan and constraints) passed lock, taps, exceptions and constrained in
both modes, and passed the constraints of the functional mode. It failed on the scan shift mode
only, because the configuration gives that mode no port budgets:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 788 s
   PASS  constrained  19 of 19 items passed, 788 s
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   FAIL  sdc          17 of 21 items passed, 788 s
           fail input_delay/shift: desc_credit_ready, desc_data[0], desc_data[100] and 781 more: no [[timing.port]] gives input_ns (the SDC has [0, 2] ns as written at SS)
   SIGNOFF FAIL buckram_dix (not signed off): 4 passed; failed: sdc

With port entries for the shift mode (2 ns in and out, the functional loads and the BUFx2
driver) and for the scan ports in the functional mode (370 ps), added to a copy of the
configuration outside the repository, the same DEF gave ``sdc 21 of 21`` and SIGNOFF PARTIAL,
the best verdict of an early run.

Not run or not checked
----------------------

- Scan stitching (``flow/scan_stitch.tcl``) was run only on the throwaway netlist that served
  while the RTL was incomplete (9,890 flops, 16 chains of 618 and 619, lockup latch before the
  ring tail); the script was not part of this placement.
- The clock tree script (``flow/cts.tcl``) was run only on that netlist, without timing repair
  to the end: tree skew 18 ps, setup -157 ps and hold -132 ps before repair.
- No routing, no hold repair, no fast corner, no IR analysis.
