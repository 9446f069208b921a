Runs
====

Each row is one run on the commit named. Figures at placement are at SS with scan
flip-flops, clock gates, 5% OCV and 22 ps of setup uncertainty, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - function-1
     - first landing, before the engine existed
     - sign-off lock and design checks; design failed
     - 
     - 
     - 
     - 
     - 
     - 
   * - function-2
     - the engine's credit and done fixes (this landing)
     - sign-off lock, design, bench, mutants; bench passed, mutants failed
     - 
     - 
     - 
     - 
     - 
     - 
   * - place-1
     - RTL of this landing, before the last two pool fixes
     - synthesis, floorplan, scan swap, placement
     - -1,448.6
     - -20,320
     - +14.2 (ideal clocks)
     - not routed
     - not routed
     - 70,259 after synthesis (12,674 of it macros)
   * - place-2
     - cc85bef
     - synthesis, floorplan, placement
     - -549.4
     - -4,507.6
     - +19.7 (ideal clocks)
     - not routed
     - not routed
     - 48,243 after synthesis
   * - place-3
     - 302d956
     - synthesis, floorplan, placement
     - -239.4
     - -564.7
     - 
     - not routed
     - not routed
     - 39,050 after synthesis
   * - tree-1
     - 6b14321
     - through detailed routing (clock tree faulty)
     - -1,136.9 after the tree
     - -3,597.6
     - -1.9 at FF
     - 546 edges over the held-back share, none over full capacity
     - 87 after routing
     - SRAM clock buffers chained; figures not usable
   * - place-4, tree-2
     - 4da3dc8
     - synthesis to the clock tree
     - -100.8 placed; -224.6 after the tree
     - -91.6 placed; -499.4 after the tree
     - +1.0 at SS, 0.0 at FF after the tree
     - not routed
     - not routed
     - 40,940 after synthesis
   * - eq-1
     - 9c0943a (RTL of 4da3dc8)
     - equivalence of the synthesized netlist
     - 
     - 
     - 
     - 
     - 
     - EQUIVALENT in 55 s
   * - place-5, tree-3
     - 9c0943a
     - placement; tree stopped in hold repair
     - -118.7 placed; -80.1 after the tree's setup repair
     - -59.1 placed
     - shift -337.8 (ring_clk to clk)
     - not routed
     - not routed
     - repair at high effort, 35 minutes at the tree
   * - place-6
     - 836ef53
     - placement; tree stopped
     - -107.7
     - -100.6
     - +16.4 (ideal clocks)
     - not routed
     - not routed
     - 
   * - function-3
     - f5420a4
     - sign-off lock, design, bench, mutants
     - 
     - 
     - 
     - 
     - 
     - 11 runs pass; mutants in the pending list
   * - eq-2
     - f5420a4
     - equivalence of the synthesized netlist
     - 
     - 
     - 
     - 
     - 
     - EQUIVALENT in 53 s
   * - place-7, tree-4
     - f5420a4, flow at 84d1559
     - placement, scan stitching and the tree; the tree's hold repair was stopped after 22
       minutes of alternating with setup repair
     - -139.9 placed; -225.4 at the tree, -174.2 after its setup repair
     - -301.4 placed
     - +14.2 (ideal clocks); -76.3 at a stream input after the first hold pass
     - not routed
     - not routed
     - 41,307 after synthesis
   * - flow-1
     - f100ae3
     - synthesis to GDS in 20.5 minutes on 8 threads
     - -159.7 placed; -189.6 after the tree; -190.6 at global route; -175.6 final (SS, func)
     - -456.0 placed; -805.2 final
     - final +0.9 at SS, -0.9 at FF (hold TNS -2.5 ps)
     - 826 edges over the held-back share, none over full capacity
     - 506 after routing, 111 after the ECO's reroute (24 shorts)
     - 51,113 placed, 75% of the core
   * - early-2
     - f683dc3 on the placed DEF of place-7
     - early sign-off: lock, placement, exceptions, constrained, sdc all pass
     - 
     - 
     - 
     - 
     - 
     - 
   * - function-4
     - e7d0bcc
     - sign-off lock, design, bench (12 runs), mutants all pass
     - 
     - 
     - 
     - 
     - 
     - mutants 26 of 30 and 16 of 20 control
   * - eq-3
     - the routed netlist of flow-1
     - equivalence of the routed netlist with the RTL, scan_en at 0, scan_out removed
     - 
     - 
     - 
     - 
     - 
     - INCONCLUSIVE after 900 s, no register relation found
   * - timing-1
     - the routed layout of flow-1
     - sign-off timing group (parasitics, corners, slack, electrical); still running at landing
     - -168.5 at SS, func
     - -738.9 (8,952 of 91,611 ends)
     - -5.7 at SS, -2.5 at FF (a scan shift path between engines)
     - 
     - 
     - slew 0.457 ns on 127 scan-enable pins at SS (limit 0.32); 128 ports without a buffer
   * - place-8
     - 68dc75a with SLVT open to synthesis
     - synthesis, floorplan, placement
     - -20.1
     - -2.1
     - +19.7 (ideal clocks)
     - not routed
     - not routed
     - 182,348 cells after synthesis; SLVT 19.9% of cells placed
   * - place-9
     - 68dc75a with clock gates inferred by synthesis (RVT and LVT only)
     - synthesis, floorplan, placement
     - -92.0
     - -25.1
     - -4.9 (ideal clocks)
     - not routed
     - not routed
     - 177,933 cells after synthesis, 1,724 inferred gates; not adopted yet
   * - flow-2
     - acc8276
     - synthesis to final extraction; the GDS stopped on SLVT cells missing from the merge
     - -17.6 placed; -67.3 after the tree; -76.1 at global route; -58.5 final (SS, func)
     - -1.3 placed; -124.6 final
     - final +3.7 at SS, +1.3 at FF
     - 469 edges over the held-back share, none over full capacity
     - 1,792 after routing, 1,578 after the ECO, nearly all M4 pin access at engine 1 and 3 macros
     - 50,744 final, 76% of the core; SLVT 18.4% of cells; clk insertion 417 to 629 ps at SS
   * - eq-4
     - the synthesized netlist of flow-2
     - equivalence of the synthesized netlist with the RTL, scan_en at 0
     - 
     - 
     - 
     - 
     - 
     - EQUIVALENT in 47 s
   * - flow-3
     - ac8d594
     - synthesis to GDS in about 29 minutes on 8 threads
     - -50.3 placed; -73.8 after the tree; -50.7 at global route; -45.8 final (SS, func)
     - -27.4 placed; -23.8 final
     - final +10.0 at SS, +3.9 at FF
     - 388 edges over the held-back share, none over full capacity
     - 6 after routing, 1 after the ECO's reroute
     - 49,714 final, 74.2% of the core; SLVT 18.1% of cells; clk insertion 283 to 443 ps at SS
   * - place-10
     - ac8d594 with clock gates inferred by synthesis
     - synthesis, floorplan, placement
     - -55.9
     - -3.6
     - +20.8 (ideal clocks)
     - not routed
     - not routed
     - 172,140 cells after synthesis; no gain in slack over flow-3's placement, not adopted
   * - flow-4
     - b61b904
     - synthesis to GDS in about 22 minutes on 8 threads
     - +8.8 placed; +5.6 after the tree; +5.5 at global route; +3.8 final (SS, func)
     - 0 placed; 0 final
     - final +16.1 at SS, +9.9 at FF
     - 129 edges over the held-back share, none over full capacity
     - 0 after routing, 0 after the ECO's reroute
     - 49,250 final, 73.5% of the core; SLVT 25.9% of cells; clk insertion 268 to 437 ps at SS
   * - flow-5
     - 0408aeb (the single read of the state words, later held back)
     - synthesis to GDS
     - -17.0 placed; +2.0 after the tree; +1.1 at global route; -0.2 final (SS, func)
     - -0.02 placed; -0.0002 final
     - final +15.2 at SS, +9.4 at FF
     - 522 edges over the held-back share, none over full capacity
     - 1 after routing, 1 after the ECO's reroute
     - 48,747 final, 73% of the core
   * - timing-3
     - the routed layout of flow-4
     - sign-off timing group
     - slack passes (36 of 36 items): setup +14.7 ps, hold +9.3 ps, both modes at SS and FF
     - 
     - 
     - 
     - 
     - electrical (13 of 13), parasitics and corners pass; clocks, sdc, constrained and
       exceptions ended as errors at the audit's 60-minute time-out
   * - function-5
     - b61b904
     - sign-off lock, design, bench (12 runs), mutants
     - 
     - 
     - 
     - 
     - 
     - bench passes; mutants 25 of 30 (bar 26) and 14 of 20 control (bar 14)
   * - coverage-2
     - b61b904 (RTL of flow-4)
     - sign-off coverage
     - 
     - 
     - 
     - 
     - 
     - passes (3 of 3 items): lines and branches at 90% or more
   * - logic-1
     - the routed layout of flow-4
     - sign-off logic group
     - 
     - 
     - 
     - 
     - 
     - size, equiv (final against synthesized) and rtl pass; structure (lockup latch, 12
       unread inputs) and crossings (no entries) fail
   * - logic-2
     - the routed layout of flow-4, with the [[allow]] and [[crossing]] entries of b773fc9
     - sign-off structure and crossings
     - 
     - 
     - 
     - 
     - 
     - both pass (7 of 7 and 8 of 8 items): one listed lockup latch, 12 listed unread inputs
       (s_axis_tlast and the reserved descriptor bits); crossings notes that held_write_data
       is listed and not verified, and that mode shift was not searched
   * - eq-5
     - the routed netlist of flow-4 against the RTL of c88fa32
     - equivalence of the routed netlist (``make equivalence-final``)
     - 
     - 
     - 
     - 
     - 
     - EQUIVALENT in 59 s with scan_en held at 0, scan_out off both sides, fill, decap
       and tap cells dropped, and the synthesis stages as hints
   * - layout-1
     - the routed layout of flow-4
     - sign-off placement, macros, grid, routing, antenna
     - 
     - 
     - 
     - 
     - 0 (router's checker run afresh; no opens, shorts or wires outside)
     - placement 4 of 4, macros 11 of 11, grid 7 of 7, routing 6 of 6 pass; antenna N/A
       (no rules in the kit); 35,926 um2 of cells, 1.96 m of signal wire
   * - ci-1
     - 51c20d3, in a fresh clone with an empty HOME and eight threads
     - the test command (``bash .ci/run``), 21 steps
     - +8.8 placed, +5.5 at global route
     - 0
     - 
     - 
     - 0
     - every step passes in 47 minutes; the final DEF and netlist are byte for byte those of
       flow-4, so a fresh layout at eight threads repeats flow-4
   * - power-3
     - the routed netlist of flow-4, TT parasitics extracted by sign-off (timing-3), 5714908
     - the project's power ratios (``make power-ratios``)
     - 
     - 
     - 
     - 
     - 
     - idle 7.7% and one engine 31.5% of full-load standard-cell power (131.28 mW; 323.88 mW
       with the macros), no net-time unknown; before the macro outputs started at 0 the idle
       run stopped at 13.2% of net-time unknown
   * - scripts-1
     - flow-4 (synthesized netlist, routed DEF and the routed netlist of timing-3), 53fcb2f
     - the project's reset-x, slvt-share and utilization scripts
     - 
     - 
     - 
     - 
     - 
     - all pass: no output unknown after reset in the RTL or the routed netlist, SLVT 25.93%
       of the routed logic cells, every band within its bound
   * - audit-1
     - the routed layout of flow-4, patience 6
     - sign-off clocks, sdc, constrained, exceptions
     - 
     - 
     - 
     - 
     - 
     - all four pass (16, 21, 19 and 3 items) in 2 h 9 min; 185,170 endpoints timed, 12
       exceptions over 342 endpoints; rst_n, ring_rst_n and scan_out[15] are timed by
       set_max_delay alone
   * - decks-1
     - the routed layout of flow-4
     - sign-off drc and lvs
     - 
     - 
     - 
     - 
     - 6 V0.M1.AUX.3 markers in 146 of 726 windows
     - lvs passes (7 of 7); drc fails on V0.M1.AUX.3 (V0 of a cell's M1 pin under an M1 wire
       of the router), which stock blocks do not break; 140,598 markers of 18 rules that stock
       blocks break too are not judged
   * - power-2
     - the routed layout of flow-4
     - sign-off power and ir
     - 
     - 
     - 
     - 
     - 
     - power passes (374.3 mW at TT, 264.6 mW of it the SRAMs: the kit's tables plus the
       limits' 92 mW); ir fails: VDD 9.97% (69.8 mV), VSS 12.95% (90.6 mV), worst at the
       regfiles in the west corners, against 2.4%
   * - ir-1
     - flow-4, copies of power-2's analysis with changed inputs
     - static IR of VSS and VDD, one change at a time
     - 
     - 
     - 
     - 
     - 
     - VSS worst 90.6 mV as signed off; 72.5 with feed points every 2 um under each pad; 57.8
       with twice the M8 and M9 metal (resistance halved); 28.2 with the SRAMs at 92 mW and
       the feed points; 19.1 with all three; with seven bump columns as well, VSS 13.9 mV and
       VDD 18.7 mV, the worst at a cluster of clock and hold buffers beside a bump
   * - gatesim-1
     - flow-4 (synthesized and final netlists), bench of 1ab39d2
     - sign-off gatesim
     - 
     - 
     - 
     - 
     - 
     - fails 0 of 24: every run stopped at cycle 1 on an m_meta burst that the netlist's random
       start state showed before reset had acted; the bench now judges the masters only once
       the first reset has acted (97ccf63)
   * - flow-6
     - a081e39 (RTL of flow-4; M8 and M9 mesh 1.9 um at 6 um, signal wires from M2)
     - synthesis to GDS, eight threads
     - +11.7 placed; +1.1 at global route; -2.2 final
     - -0.0067 final
     - +9.2 at FF
     - fits (all edges have free tracks)
     - 0
     - 73.9% of the core; one hold buffer on an SRAM mask net at 575 ps of slew
   * - ir-2, decks-2
     - the routed layout of flow-6, SRAM Liberty without power (3e9e262)
     - sign-off power, ir, lvs (drc stopped unfinished)
     - 
     - 
     - 
     - 
     - 
     - power passes at 204.7 mW (92.0 mW of it the SRAMs); ir passes: VDD 2.06% (14.4 mV),
       VSS 2.22% (15.5 mV), both at SRAM clock buffers on the west edge, against 2.4%; lvs
       passes (7 of 7)
   * - flow-7
     - flow-6 with design rules and hold repaired again in the ECO
     - ECO to GDS
     - -1.9 final
     - 
     - +9.3 at FF
     - 
     - 0
     - no design-rule violation, but the second hold pass added 3,983 buffers for the 10 ps
       margin alone and took the core to 74.3%
   * - flow-8
     - flow-6 with one design-rule repair after the hold repair
     - ECO to GDS
     - -2.2 final
     - -0.0067
     - +9.2 at FF
     - 
     - 0
     - no design-rule violation, 73.9%
   * - flow-9
     - dc35eec (the pool and counter fixes), flow of flow-8
     - synthesis to GDS, eight threads, 18 minutes
     - +11.2 placed; +0.7 at global route; +1.6 final
     - 0 final
     - +8.9 at FF
     - fits (all edges have free tracks)
     - 0
     - 181,817 cells and 43,213 registers after synthesis; 73.5% of the core; SLVT 24.56%;
       no design-rule violation
   * - timing-6, ir-3, decks-3, audit-2, gatesim-2
     - the routed layout of flow-9
     - sign-off timing, power, ir, gatesim (drc, lvs and the timing audit later rows)
     - setup +3.1 (m_data_wready to the write merge's skid register)
     - 
     - +8.1
     - 
     - 
     - slack (36 of 36), parasitics and corners pass; electrical fails: 61 enable pins of the
       descriptor intake at up to 415 ps of slew behind one INVx2 (limit 320), and desc_valid
       meets an AND gate with no buffer. Power passes at 201.5 mW (92.0 of it the SRAMs); ir
       passes: VDD 1.96% (13.7 mV), VSS 2.14% (15.0 mV). gatesim passes 24 of 24 on the
       synthesized and final netlists from three random starts and from all ones
   * - function-6
     - dc35eec
     - sign-off lock, design, bench, mutants, coverage
     - 
     - 
     - 
     - 
     - 
     - lock, design, bench (16 of 16) and coverage pass; mutants 25 of 30 (bar 26), control 18
       of 20; stream 63.28 bytes a cycle, first write latency 15 cycles
   * - ci-2
     - 8fa1d2a, in a fresh clone with an empty HOME
     - the test command, 23 steps
     - 
     - 
     - 
     - 
     - 
     - 19 pass; the floorplan and both scan target checks failed on the new M2 bottom layer
       (the check wanted exactly M1 to M7) and the routed-netlist equivalence target found no
       rule (its netlist path was read before the flow's folder was set); both mended in
       b45aeac and 1e48b5f
   * - flow-10
     - 0ed5b70 (flow-9 with the ECO's port buffers and 20% slew margin)
     - ECO to GDS
     - -0.8 final
     - -0.0008
     - +8.9 at FF
     - 
     - 0
     - buffers put back on desc_valid and scan_en; 73.5% of the core; no design-rule
       violation by the flow's report
   * - timing-7
     - the routed layout of flow-10
     - sign-off slack and electrical
     - setup +2.1
     - 
     - +7.7
     - 
     - 
     - slack passes (36 of 36); electrical passes the port buffer check but still fails slew:
       the same 61 enable pins at up to 409 ps, behind rebuffer2265 (INVx1) and rebuffer2270
       (INVx2), which the flow's own report does not list
   * - ci-3
     - 0ed5b70, in a fresh clone with an empty HOME
     - the test command, 23 steps
     - 
     - 
     - 
     - 
     - 0
     - every step passes in about 50 minutes, with the flow of flow-10, both equivalence
       checks and the target checks on the M2 bottom layer
   * - flow-11
     - ad6ddfa (RTL of dc35eec), the ECO of flow-10 again on the route of flow-9
     - ECO, reroute, final and GDS in 4 minutes on 8 threads
     - +0.4 final (SS, func)
     - 0.0
     - +8.0 at FF
     - 
     - 0
     - the ECO's design-rule repair runs with scan_en free: rebuffer2270/Y falls from 425 ps
       to 166 ps by the flow's estimate, and the final report (also with scan_en free) lists
       no violation
   * - timing-8
     - the routed layout of flow-11
     - sign-off slack, electrical, parasitics, corners
     - setup +1.1
     - 
     - +8.1
     - 
     - 
     - slack (36 of 36), parasitics and corners pass; electrical passes every item, the worst
       slew is 253 ps against 320, and only its stale pending row fails
   * - decks-5
     - the routed layout of flow-11
     - sign-off drc
     - 
     - 
     - 
     - 
     - 0
     - every drc item passes on the 146 windows drawn; the six V0.M1.AUX.3 markers of flow-4
       are gone with signal routing from M2; only the stale pending row fails
   * - logic-3
     - the routed layout of flow-11
     - sign-off size, equiv, rtl, structure, crossings
     - 
     - 
     - 
     - 
     - 
     - size, structure and equiv pass; crossings fails: chain 15 now ends on
       u_ring_stop.held_data[17], and the entry for the chain's ring_clk tail named only
       u_ring_bridge.held_write_data
   * - flow-12
     - 6e6e356 (RTL of 7695393)
     - synthesis to GDS in 18 minutes on 8 threads
     - +5.5 placed; +2.0 after global-route repair; +1.1 final (SS, func)
     - 0.0
     - +9.0 at FF
     - 
     - 0
     - the tail fix of 7695393 laid out with the ECO of flow-11; 182,265 cells and 43,217
       registers after synthesis; 74% of the core; SLVT 26.11%; no design-rule violation
       by the flow's report with scan_en free
   * - timing-9
     - the routed layout of flow-12
     - sign-off slack, electrical, parasitics, corners
     - setup +8.9
     - 
     - +5.0
     - 
     - 
     - all four pass (slack 36 of 36, electrical 13 of 13)
   * - scripts-2
     - flow-12 (synthesized netlist, routed DEF, the routed netlist and TT parasitics of
       timing-9), cdd1da9
     - the project's reset-x, slvt-share, utilization and power-ratios scripts
     - 
     - 
     - 
     - 
     - 
     - all pass: no output unknown after reset in the RTL or the routed netlist; SLVT 26.11%
       of the routed logic cells; every band within its bound (core 93.0% with macros);
       idle 7.6% and one engine 31.5% of full-load standard-cell power (132.66 mW at TT)
   * - eq-6
     - the routed netlist of flow-12, cdd1da9
     - equivalence of the routed netlist with the RTL (``make equivalence-final``)
     - 
     - 
     - 
     - 
     - 
     - EQUIVALENT, scan_en held at 0 and scan_out taken off both sides
   * - function-8
     - 6e6e356 (RTL of 7695393)
     - sign-off design, bench, coverage, mutants (lock runs only from the project's own
       checkout; see lock-2)
     - 
     - 
     - 
     - 
     - 
     - design, bench (16 of 16) and coverage pass; mutants open at 25 of 30 (bar 26), the
       same five survivors as function-6, and 18 of 20 control; stream 63.28 bytes a cycle,
       first write latency 15 cycles
   * - logic-5
     - the routed layout of flow-12
     - sign-off size, equiv, rtl, structure, crossings
     - 
     - 
     - 
     - 
     - 
     - all five pass, crossings with the scan tail entry on
       u_reset_control.u_ring_sync.stage2
   * - decks-6, decks-7
     - the routed layout and GDS of flow-12
     - sign-off drc, then lvs
     - 
     - 
     - 
     - 
     - 0
     - drc passes on the 146 of 726 windows that the command draws (40 minutes); lvs passes
       (7 of 7)
   * - layout-2
     - the routed layout of flow-12
     - sign-off placement, macros, grid, routing, antenna
     - 
     - 
     - 
     - 
     - 
     - placement, macros, grid and routing pass; antenna does not apply (the kit has no
       antenna rules); 1.97 m of wire
   * - lock-2
     - 72509bf, in the project's own checkout
     - sign-off lock
     - 
     - 
     - 
     - 
     - 
     - passes: the project's copies of the limits equal the specification's
   * - power-5
     - the routed layout of flow-12
     - sign-off power and ir
     - 
     - 
     - 
     - 
     - 
     - both pass: 202.7 mW at TT on the workload (92.0 mW of it the SRAMs); static drop VDD
       2.06% and VSS 2.18% (limit 2.4%), worst at the SRAM clock buffers on the west edge
   * - gatesim-3
     - the synthesized and routed netlists of flow-12
     - sign-off gatesim
     - 
     - 
     - 
     - 
     - 
     - passes 24 of 24: the bench on both netlists from three random starts and from all ones
   * - ci-4
     - 72509bf, in a fresh clone with an empty HOME
     - the test command, 23 steps
     - 
     - 
     - 
     - 
     - 0
     - every step passes in about 53 minutes beside other runs; the clone's final DEF equals
       flow-12's byte for byte
   * - audit-4
     - the routed layout of flow-12
     - sign-off clocks, sdc, constrained, exceptions
     - 
     - 
     - 
     - 
     - 
     - all four pass (16, 21, 19 and 3 items) in 3 hours 36 minutes beside the other groups;
       185,460 timed endpoints, 12 exceptions covering 342 endpoints
   * - rebuild-1
     - 0f85156, on a new build machine with an empty build folder
     - ``make gds`` from synthesis to GDS in 18 minutes on 8 threads
     - +1.1 final (SS, func)
     - 0.0
     - +9.0 at FF
     - 
     - 0
     - the figures of flow-12 again (182,265 cells, the same final slacks and clock-pin
       slew), so the flow repeats from committed files
   * - whole-1
     - 5eabbec, the routed layout of rebuild-1
     - a whole sign-off run (``make signoff``, four checks at a time), stopped after 1 hour
       45 minutes when the RTL changed
     - 
     - 
     - 
     - 
     - 
     - 17 checks had passed (among them size, equiv, crossings, rtl, bench, coverage, slack,
       electrical, corners, power, grid, placement), and the timing audit of both modes, drc,
       ir, gatesim and mutants were running; memory had peaked at 36 GB
   * - function-9
     - 66b10b3 (the four pool and cursor fixes)
     - sign-off lock, design, bench
     - 
     - 
     - 
     - 
     - 
     - all pass; bench 16 of 16 with the four pool cases of ``starvation``
   * - flow-13
     - 66b10b3 (the four pool and cursor fixes)
     - synthesis to GDS in 22 minutes on 8 threads
     - +2.9 placed; +1.7 after global-route repair; -0.4 final (SS, func)
     - -0.0009
     - +9.7 at FF
     - 
     - 0
     - 187,238 cells and 44,261 registers after synthesis; chain 15 ends on
       u_reset_control.u_ring_sync.stage2 by name (runs/flow-13.rst)

   * - whole-2
     - abf4232, the routed layout of flow-13
     - a whole sign-off run (``make signoff``, four checks at a time), stopped after one
       hour for the guard fix of ce7b7d6
     - 
     - 
     - 
     - 
     - 
     - lock, size, design, structure, equiv and grid had passed
   * - flow-14
     - a226d03 (the guard fix and the ECO's setup margin)
     - synthesis to GDS in 15 minutes on 8 threads
     - +8.9 placed; +3.1 after global-route repair; +5.7 final (SS, func)
     - 0.0
     - +9.8 at FF
     - 
     - 0
     - 188,802 cells and 44,325 registers after synthesis; 28,180 hold buffers; 73.9% of
       the core at the end (runs/flow-14.rst)
   * - checks-1
     - flow-14, 5d71705
     - the floorplan and scan target script on the placed and routed layouts, the scan
       shift through the routed netlist, ``make early`` on the placed DEF, the unit benches
       and the sign-off scripts' bad cases
     - 
     - 
     - 
     - 
     - 
     - all pass: 16 chains of 2,770 or 2,771 flops, each shifted through and matched;
       early placement, sdc, constrained and exceptions pass (189,860 timed endpoints)
   * - eq-7
     - the synthesized and routed netlists of flow-14, 5d71705
     - ``make equivalence`` and ``make equivalence-final``
     - 
     - 
     - 
     - 
     - 
     - both EQUIVALENT, scan_en held at 0 and scan_out taken off both sides
   * - whole-3
     - 5d71705, the routed layout of flow-14
     - a whole sign-off run (``make signoff``, four checks at a time), started at 06:31 UTC
     - 
     - 
     - 
     - 
     - 
     - ended 10:53 UTC: SIGNOFF FAIL, 27 checks pass (all but two), mutants open (listed,
       25 of 30), and record errs because runs/signoff.csv has no row (no run has used
       --record yet). The project scripts after it: slvt-share and utilization pass; reset-x
       and power-ratios did not run, since the Makefile looks for the routed netlist under
       a folder that a whole run does not write
   * - scripts-14
     - 5d71705 (Makefile of ea5bd4d), the routed layout of flow-14 and the netlist and
       TT parasitics that whole-3 wrote
     - ``make reset-x power-ratios`` on whole-3's output
     - 
     - 
     - 
     - 
     - 
     - both pass: no control output unknown after reset in the RTL or the routed netlist;
       idle 7.6% and one engine busy 32.2% of the full load (327.998 mW at TT, extracted
       wires), against 15% and 40%
   * - whole-4
     - 18036c9, the routed layout of flow-14
     - a whole sign-off run with --record (``make signoff SIGNOFF_FLAGS=--record``), started
       at 11:58 UTC
     - +9.9 (sign-off, both modes, SS and FF)
     - 
     - +9.5
     - 
     - 
     - ended 16:10 UTC: SIGNOFF OPEN, 27 checks pass, mutants open (listed at that commit,
       25 of 30 on its bench), record writes runs/signoff.csv; every project script
       passes (runs/whole-4.rst)
   * - mutants-10
     - 4356632 (the reserved alias case in ``starvation``), RTL of ce7b7d6
     - the sign-off command's mutants check alone (``--only mutants``, three at a time)
     - 
     - 
     - 
     - 
     - 
     - pass: 26 of 30 caught (86.7%, bar 85%), 17 of 20 control (85%, bar 70%); mutant 11
       (the intake's written-entry flags) is now caught, survivors 6, 15, 22, 27 and 91,
       102, 103 stay; 34 minutes
   * - function-10
     - 5ce94fd (both new ``starvation`` cases; the pool stall case only with its plusarg)
     - the sign-off command's lock, design and bench checks
     - 
     - 
     - 
     - 
     - 
     - pass: bench 16 of 16, 63.28 bytes a cycle, first write after 15 cycles
   * - flow-15
     - 5cf167f (the pool change of 4fbc251), merged unchanged in design inputs as ff68cd1
     - synthesis to GDS, eight threads, 20 minutes
     - +2.6 (flow's extraction, final); +10.3 placed
     - 
     - +8.9
     - 0
     - 0 routing violations
     - 188,211 cells and 44,337 registers after synthesis; 24,034 hold buffers; 72.9% of
       the core (runs/flow-15.rst)
   * - eq-15
     - the routed netlist of flow-15
     - ``make equivalence-final``
     - 
     - 
     - 
     - 
     - 
     - EQUIVALENT, scan_en held at 0
   * - checks-15
     - the routed layout of flow-15
     - the floorplan and scan target script
     - 
     - 
     - 
     - 
     - 
     - pass, 0 failed checks; 16 chains, chain 15 ends on the ring reset synchronizer's
       second stage
   * - shift-15
     - the routed netlist of flow-15
     - ``make scan-shift`` on the routed netlist
     - 
     - 
     - 
     - 
     - 
     - pass: 16 chains of 2,771 or 2,772 flops, 514 bits shifted through each and matched
   * - mutants-11
     - 5cf167f, RTL with the pool change
     - the sign-off command's mutants check alone (``--only mutants``)
     - 
     - 
     - 
     - 
     - 
     - pass: 26 of 30 caught (86.7%), 17 of 20 control (85%), the same survivors as
       mutants-10; 37 minutes
   * - whole-5
     - c77e1bb, the routed layout of flow-15
     - a whole sign-off run with --record (``make signoff SIGNOFF_FLAGS=--record``, four
       checks at a time), started at 18:25 UTC
     - +7.5 (sign-off, both modes, SS, TT and FF)
     - 
     - +8.2
     - 
     - 0
     - ended 22:37 UTC: SIGNOFF PASS, 28 checks pass, none fails; record writes
       runs/signoff.csv; every project script passes (runs/whole-5.rst)
   * - function-11
     - 0732a55 (the intake head case, run only with its plusarg)
     - the sign-off command's lock, design and bench checks
     - 
     - 
     - 
     - 
     - 
     - pass: bench 16 of 16, the twelve runs 20.6 s together; the intake head case itself
       stops on seeds 1 to 4 (listed in signoff/pending)
   * - ci-5
     - a fresh clone of cced569 (the function checks beside the flow)
     - ``bash .ci/run`` with an empty HOME, eight layout threads
     - 
     - 
     - 
     - 
     - 
     - pass: 23 steps, 0 failed, 1,866 s; the function checks (design, bench, coverage,
       mutants 26 of 30 and 17 of 20) took 1,611 s beside the unit benches and the flow; the
       lock check found nothing to compare in that clone and reported not applicable
   * - function-12
     - 30e607b (the last-slot change of f93320f)
     - the sign-off command's lock, design and bench checks
     - 
     - 
     - 
     - 
     - 
     - pass: bench 16 of 16, 18.8 s for the three checks; the intake head case, run with its
       plusarg, passes on seeds 1 to 4 (tb/README.rst)
   * - flow-16
     - 30e607b (the last-slot change of f93320f), merged unchanged in design inputs as 2f93a51
     - synthesis to GDS, four threads for synthesis, eight for the layout stages (12 minutes)
     - +5.1 (flow's extraction, final); +0.9 placed
     - 
     - +12.5
     - 0
     - 0 routing violations
     - 187,227 cells and 44,341 registers after synthesis; 22,883 hold buffers; 73.4% of
       the core (runs/flow-16.rst)
   * - eq-16
     - the routed netlist of flow-16
     - ``make equivalence-final``
     - 
     - 
     - 
     - 
     - 
     - EQUIVALENT, scan_en held at 0
   * - checks-16
     - the routed layout of flow-16
     - the floorplan and scan target script
     - 
     - 
     - 
     - 
     - 
     - pass, 0 failed checks, 16 chains
   * - mutants-12
     - 30e607b
     - the sign-off command's mutants check alone (``--only mutants``), three at a time
     - 
     - 
     - 
     - 
     - 
     - pass: 26 of 30 caught (86.7%), 17 of 20 control (85%), the same survivors as
       mutants-11; 36 minutes
   * - function-13
     - f15cf16 (the last-slot and own-unreserved pool cases, run only with their plusargs)
     - the sign-off command's lock, design and bench checks
     - 
     - 
     - 
     - 
     - 
     - pass: bench 16 of 16, the twelve runs 23.7 s together beside whole-6; the two new
       cases themselves stop the RTL on seeds 1 to 4 (listed in signoff/pending)
   * - whole-6
     - 2f93a51, the routed layout of flow-16
     - a whole sign-off run with --record (``make signoff SIGNOFF_FLAGS=--record``, four
       checks at a time), started at 23:57 UTC
     - +11.2 (sign-off, both modes, SS, TT and FF)
     - 
     - +2.0
     - 
     - 0
     - ended 04:38 UTC: SIGNOFF PASS, 28 checks pass, none fails; record writes
       runs/signoff.csv; every project script passes (runs/whole-6.rst)
   * - flow-17
     - 90fd8fe (the pool change of 4a039ab and 97c367f)
     - synthesis to GDS, four threads for synthesis, eight for the layout stages
     - +15.6 (flow's extraction, final); +9.3 placed
     - 
     - +9.2
     - 0
     - 0 routing violations
     - 187,691 cells and 44,285 registers after synthesis; 30,127 hold buffers; 75% design
       area by the flow's report (runs/flow-17.rst)
   * - eq-17
     - the routed netlist of flow-17
     - ``make equivalence-final``
     - 
     - 
     - 
     - 
     - 
     - EQUIVALENT, scan_en held at 0
   * - checks-17
     - the scan-stage layout of flow-17 (the script's default layout, not the routed one)
     - the floorplan and scan target script
     - 
     - 
     - 
     - 
     - 
     - pass, 0 failed checks, 16 chains. On the routed layout (ci-9) the script fails its
       utilization check at 74.5% of the core, against 74%
   * - function-14
     - 90fd8fe
     - the sign-off command's lock, design, bench, coverage and mutants checks, two at a time
     - 
     - 
     - 
     - 
     - 
     - pass: bench 16 of 16 (63.27 bytes a cycle), coverage 98.9% of lines and 98.5% of
       branches, mutants 26 of 30 and 17 of 20 control; 104 minutes beside other runs. A new
       control survivor (the pool's queued-item hold on a give-back, inverted) has no test yet
   * - ci-6
     - a fresh clone of 6a761c9 (the RTL of flow-16 with the two new pool cases)
     - ``bash .ci/run`` with an empty HOME, eight layout threads, beside a mutants check
     - 
     - 
     - 
     - 
     - 
     - pass: 23 steps, 0 failed, 2,012 s; the function checks (design, bench, coverage,
       mutants) passed in 2,008 s beside the flow; the lock check found nothing to compare in
       that clone and reported not applicable
   * - ci-7
     - 376e48e, as CI ran it on landing
     - ``bash .ci/run``, the function checks beside the flow
     - 
     - 
     - 
     - 
     - 
     - fail after 1,892 s: 22 steps pass, the function step fails on mutants, 25 of 30 in
       the main draw (bar 26) and 17 of 20 control. Mutant 26, proved equivalent in whole-6
       and function-14 (48 of the proof's 68 CPU seconds in whole-6), counted as a survivor,
       as a proof still open at its limit does. CI now runs the function checks first and
       alone on eight cores
   * - whole-7
     - b34ebd9 (the routed layout of flow-17)
     - the whole sign-off command with ``--record``, four checks at a time, and the
       project's scripts
     - +18.2 (sign-off, both modes, SS, TT and FF)
     - 
     - +7.4
     - 
     - 0
     - ended 11:33 UTC: SIGNOFF PASS, 28 checks pass, none fails; record writes
       runs/signoff.csv (runs/whole-7.rst)
   * - function-15
     - b51b2b1 (the bench with the finished-lists case)
     - the sign-off command's lock, design and bench checks, two cores
     - 
     - 
     - 
     - 
     - 
     - pass: bench 16 of 16, 63.27 bytes a cycle
   * - ci-8
     - a fresh clone of 8b9ec4d
     - ``bash .ci/run`` with an empty HOME, the function checks first and alone on eight
       cores; stopped during the clock tree step
     - 
     - 
     - 
     - 
     - 
     - function step fails after 4,828 s: design, bench and coverage pass, mutants 25 of 30
       in the main draw (bar 26) and 17 of 20 control. Mutant 26 again counted as a
       survivor, its proof log empty. The next twelve steps, through the scan shift
       simulation and its self-test, passed before the run was stopped
   * - ci-9
     - a fresh clone of 4d12426 (the tool item for the mutants check and the survivors
       script)
     - ``bash .ci/run`` with an empty HOME, the function checks beside the flow
     - 
     - 
     - 
     - 
     - 
     - 23 of 24 steps pass in 2,485 s. The function step passes with the mutants check
       open (25 of 30, mutant 26 again a survivor) and the survivors script passes. The
       final scan check fails on utilization, 74.5% of the core against 74%; the routed
       layout equals flow-17's byte for byte. That item is listed in signoff/pending since
       3a01a17
   * - flow-18
     - 917b21c, on a new build machine
     - synthesis to GDS, eight threads
     - +15.6 (flow's extraction, final)
     - 
     - +9.2
     - 785 at the first global route
     - 0 routing violations
     - figures equal flow-17's; 30,124 hold buffers, 17,150 of their chains ending at a scan
       input (runs/hold-2.rst)
   * - hold-1
     - 917b21c with every delay cell open to hold repair
     - clock tree to GDS from flow-18's scan database, four threads
     - +2.5 (flow's extraction, final)
     - 
     - +11.5
     - 527 at the first global route
     - 0 routing violations
     - 73.5% of the core in placed cells, taps and macros; worst setup path through an
       HB4xp67 on a port path (runs/hold-2.rst)
   * - hold-2
     - 917b21c with HB1xp67 and HB2xp67 open to hold repair
     - clock tree to GDS from flow-18's scan database, four threads
     - +4.0 (flow's extraction, final)
     - 
     - +10.3
     - 
     - 0 routing violations
     - 73.2% of the core; the flow takes this setting (67a2ec5, runs/hold-2.rst)
   * - flow-19
     - 4208ff9 (the first seven repairs of the eighth RTL change merged)
     - synthesis to GDS, eight threads
     - +6.4 (flow's extraction, final); +7.1 placed
     - 
     - +10.7
     - 901 at the first global route, 770 after repair
     - 0 routing violations, 0 unrouted nets
     - 201,331 cells and 46,565 registers after synthesis; 73.4% of the core; die grows to
       332.10 by 221.40 um at the 66% start
   * - flow-20
     - 8c57467 (with the pool's look at a connection when its beat enters the buffer)
     - synthesis to GDS, eight threads for the layout stages
     - +2.7 (flow's extraction, final)
     - 
     - +10.6
     - 
     - 0 routing violations, 0 unrouted nets
     - 200,576 cells and 46,625 registers after synthesis; 73.4% of the core; its RTL stops
       ``starvation +prefetched_lists_case`` (tb/README.rst), so it was not signed off
   * - flow-21
     - 850330f (the eighth RTL change with the fill of a waiting clear's items); the ECO of
       23e41b8
     - synthesis to GDS, eight threads; the ECO, its reroute and the final stage again
     - +1.6 (flow's extraction, final); -1.5 placed; -1.1 before the ECO change
     - 
     - +9.8
     - 623 at the first global route, 583 after repair
     - 0 routing violations, 0 unrouted nets
     - 200,028 cells and 46,625 registers after synthesis; 26,863 hold cells; 73.7% of the
       core; SLVT 29.43% routed (runs/flow-21.rst)
   * - ci-10
     - a fresh clone of 69576eb
     - ``bash .ci/run`` with an empty HOME
     - -1.1 (flow's extraction, final)
     - 
     - +9.7
     - 
     - 0
     - the layout equals flow-21's first form; the final step fails on setup (ss_func
       -1.103 ps) and the final scan check on the missing final layout, as the stage checks
       require; stopped during the function checks, whose -O1 bench build had run for 90
       minutes
   * - ci-11
     - a fresh clone of ed15efb
     - ``bash .ci/run`` with an empty HOME; stopped in its unit benches, since the RTL
       changed again
     - 
     - 
     - 
     - 
     - 
     - 
   * - flow-22
     - 2ffecfa (the pool's turns wait for a lane at P1)
     - synthesis to GDS, eight threads
     - +4.7 (flow's extraction, final); -27.2 placed
     - 
     - +9.4
     - 876 at the first global route, 843 after repair
     - 0 routing violations, 0 unrouted nets
     - 200,908 cells and 46,629 registers after synthesis; 27,434 hold cells; 73.3% of the
       core; SLVT 8.15% after synthesis and 23.97% routed; the layout of the README
   * - ci-12
     - a fresh clone of cb5c85c
     - ``bash .ci/run`` with an empty HOME; stopped after its ECO step, since the bench's
       -O1 build had run for 36 minutes and the bench then changed
     - 
     - 
     - 
     - 
     - 
     - 16 steps pass, through the ECO
   * - ci-13
     - a fresh clone of a4a24a0
     - ``bash .ci/run`` with an empty HOME
     - 
     - 
     - 
     - 
     - 
     - stopped unfinished when the session ended: 12 steps passed, through the scan shift and its
       self-test; the function checks' mutants were running (bench 16 of 16 in 562 s, coverage
       3 of 3)
   * - timing-22
     - the routed layout of flow-22
     - the sign-off command's slack check (``--only slack``), three at a time
     - 
     - 
     - 
     - 
     - 
     - stopped unfinished, with no result, when the session ended
   * - ci-14
     - 5f86692 (the landed head)
     - the project's CI (``bash .ci/run``), run at the landing
     - 
     - 
     - 
     - 
     - 
     - passed in 3,452 s (58 minutes); its log was not kept, since it passed
   * - whole-8
     - 5f86692 (the routed layout of flow-22)
     - ``make signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record``: the whole sign-off command, four
       checks at a time, and the project's scripts
     - +4.2 (sign-off, func SS)
     - 
     - +8.5 (FF, both modes)
     - 
     - 
     - SIGNOFF OPEN after 5 hours 40 minutes: 27 checks pass, mutants open on the tool item
       (25 of 30); record writes runs/signoff.csv (runs/whole-8.rst)
   * - mutants-8
     - 5f86692
     - the sign-off command's mutants check alone (``--only mutants -j 3``), beside whole-8, to
       read the new draw's survivors early
     - 
     - 
     - 
     - 
     - 
     - main draw 25 of 30 caught (bar 26), control 16 of 20; the equivalence proof was
       killed by the run's own 6 GB memory group, so mutant 26 counted as a survivor; new
       control survivor 102 (engine 3's clear_cut kept at a run start); tb/README.rst
   * - timing-22b
     - 5f86692 (the routed layout of flow-22)
     - the sign-off command's slack check (``--only slack -j 2``), beside whole-8
     - +4.2 (sign-off, func SS)
     - 
     - +8.5 (func FF)
     - 
     - 
     - pass, 36 of 36 items, in 62 minutes
   * - function-8
     - 231afd7 (the clear cases on every engine)
     - the sign-off command's lock, design, bench, mutants and coverage checks, three at a
       time, beside whole-8
     - 
     - 
     - 
     - 
     - 
     - lock, design, bench (16 of 16, the runs 41 s in all) and coverage pass; mutants open
       on the listed tool item: main draw 25 of 30 (mutant 26's proof cut at 20 CPU
       seconds), control 17 of 20 with 102 caught by ``errors``; scripts/mutant_survivors.py
       passes on its table
   * - bench-20
     - e8f92f8 and c185dcd, with the bench cases of ad9ba72 to d71797e
     - the bench runs ``workload``, ``pdo32`` and ``ring_bist``, seed 1, on the RTL before and
       after the ninth change
     - 
     - 
     - 
     - 
     - 
     - before: the rate cases read 8.00 bytes a cycle with 256-cycle responses and a late
       entry of a fatal connection held STATUS.drained at 0; after: all three pass, workload
       63.85 (runs/flow-23.rst)
   * - flow-23
     - c185dcd (the ninth change: burst tags and the fatal fill)
     - synthesis to GDS, eight threads, 35 minutes
     - +2.1 (flow's extraction, final); -1.8 placed
     - 
     - +8.7
     - 1,638 after global-route repair
     - 0 routing violations, 0 unrouted nets
     - 219,730 cells and 50,977 registers after synthesis; 30,500 hold buffers; 73.3% of the
       core; the layout of the README (runs/flow-23.rst)
   * - whole-9
     - d71797e (the routed layout of flow-23)
     - ``make signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record``: the whole sign-off command,
       four checks at a time
     - +1.6 (sign-off, func SS)
     - 
     - +7.8 (FF, both modes)
     - 
     - 
     - stopped unfinished when the session ended; 19 checks passed and mutants ended open
       (main draw 23 of 30); lvs, ir, routing and the constraint audits had not ended
       (runs/whole-9.rst)
   * - scripts-23
     - d71797e (flow-23, and the netlist that whole-9 exported)
     - the project's scripts that ``make signoff`` runs after the command, run by hand
       beside whole-9: slvt-share, utilization, check-floorplan, check-scan, reset-x and
       power-ratios
     - 
     - 
     - 
     - 
     - 
     - all pass: SLVT 9.76% after synthesis and 22.90% routed, reset from X on the RTL and
       the netlist, idle 6.9% and one engine 31.5% of 149.94 mW of cells at TT
   * - bench-21
     - 1475bab with the cases of 5043fe4 and d54ea3f
     - ``transfers`` and ``backpressure`` at -O0 and -O1, seed 1, on the RTL as committed and
       on local copies with the tag queue's position 54 bit 3 held at 0, or the metadata
       stage's output valid kept one cycle, in every engine
     - 
     - 
     - 
     - 
     - 
     - pass on the RTL (4.1 s and 2.6 s at -O1, twelve runs 31.2 s); each copy ends with
       BENCH FAIL in its run (tb/README.rst)
   * - ir-23
     - d71797e (flow-23)
     - the sign-off command's IR check alone (``--only ir -j 2``), beside whole-9
     - 
     - 
     - 
     - 
     - 
     - pass in 43 minutes: static drop 1.52% on VDD and 1.90% on VSS at full load (at most
       2.4%), on the bump array of df0306f
   * - mutants-9
     - 497a885 (the tag position and metadata stall cases)
     - the sign-off command's mutants check alone (``--only mutants -j 6``), after whole-9
       was stopped
     - 
     - 
     - 
     - 
     - 
     - open on the tool item in 21 minutes: main draw 25 of 30 (4 caught by ``transfers``,
       12 by ``backpressure``; the proofs of 7 and 26 did not end), control 16 of 20;
       scripts/mutant_survivors.py passes on its table
   * - lvs-23
     - 0c89ced (flow-23)
     - the sign-off command's lvs check alone (``--only lvs -j 4``)
     - 
     - 
     - 
     - 
     - 
     - pass, 7 of 7 items in 6 minutes: 0 shorts, 0 of 284,797 nets open, every port label
       on its pin
   * - routing-23
     - 0c89ced (flow-23)
     - the sign-off command's routing check alone (``--only routing -j 6``), beside lvs-23
     - 
     - 
     - 
     - 
     - 0 violations, 0 shorts
     - pass, 6 of 6 items in 26 minutes, with tiles 17 and 21 checked again in strips; 0 of
       284,795 signal nets open
   * - ci-15
     - e8f92f8 (the landed head)
     - the project's CI (``bash .ci/run``), run at the landing
     - 
     - 
     - 
     - 
     - 
     - passed in 2,998 s (50 minutes)
   * - ci-16
     - 6fc42b3 (the landed head)
     - the project's CI (``bash .ci/run``), run at the landing
     - 
     - 
     - 
     - 
     - 
     - failed after 2,166 s on one step, the scripts' self-test: its bad mutants table still
       named the argued survivor by its number before the ninth change's draw (6, now 7), so
       the script found no argued survivor there; the table and its expected line name 7
       since 6f38d4b. The function checks and the mutant survivors step passed
   * - whole-10
     - 6f38d4b (the routed layout of flow-23)
     - ``make signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record``: the whole sign-off command, four
       checks at a time, alone on the machine, and the project's scripts
     - +1.6 (sign-off, func SS)
     - 
     - +7.8 (FF, both modes)
     - 
     - 0 violations, 0 shorts
     - SIGNOFF OPEN after 4 hours 59 minutes: 27 checks pass, mutants open on the tool item
       (25 of 30, control 16 of 20); the project's scripts pass; record writes
       runs/signoff.csv (runs/whole-10.rst)
   * - ci-17
     - 61abf02 (the landed head)
     - the project's CI (``bash .ci/run``), run at the landing
     - 
     - 
     - 
     - 
     - 
     - passed in 2,862 s (48 minutes)
   * - function-24
     - 8b3f09f (the ninth change's RTL, the bench with the metadata singles case and the
       faster scoreboard)
     - ``signoff run --only lock,design,bench,mutants,coverage -j 8``, beside local bench
       builds
     - 
     - 
     - 
     - 
     - 
     - lock, design, bench and coverage pass, the twelve runs in 45 s by the command's count
       under that load (30.3 s on a quiet machine, two runs at a time); mutants open on the
       tool item as before: 25 of 30, the same five survivors, the proofs of 7 and 26 again
       unfinished within the command's bounds
   * - function-25
     - 35882bb (the tenth change, the packer's, and the bench with the eight-entry case)
     - ``signoff run --only lock,design,bench,mutants,coverage -j 4``, beside flow-24
     - 
     - 
     - 
     - 
     - 
     - lock, design, bench (twelve runs in 41 s under that load) and coverage pass; mutants
       open on the tool item: the draw and every verdict as in function-24 (25 of 30,
       control 16 of 20); scripts/mutant_survivors.py passes on its table
   * - flow-24
     - c438400 (the tenth change)
     - synthesis to GDS, eight threads, 25 minutes (runs/flow-24.rst)
     - +5.3 (final, SS)
     - 0.0
     - +9.2 (FF)
     - 1,061 after global-route repair
     - 0 violations, 0 unrouted nets
     - 55,359 (73% of the core)

Records: flow-24.rst, whole-10.rst, whole-9.rst, flow-23.rst, whole-8.rst, flow-21.rst (with flow-22), hold-2.rst (with hold-1 and flow-18), whole-7.rst, flow-17.rst, whole-6.rst, flow-16.rst, whole-5.rst (and runs/signoff.csv, which its --record generated), whole-4.rst, flow-15.rst, flow-2.rst (with flow-3), flow-6.rst (with flow-7 to flow-9), flow-11.rst, flow-12.rst, flow-13.rst, flow-14.rst, function-2.rst, place-1.rst, restructure-1.rst. Run power-1 (the project's power
scripts on the trial netlist of place-1 with placement wires) is described in the README's
targets table.
