#!/usr/bin/env python3
# Equivalence job for a synthesized or routed netlist against the RTL reference; scan held off.
import sys

wall = sys.argv[1]
libraries = sys.argv[2:]
print("input_paths:")
print("  - ['in/ref.v', 'in/ref.v.boxes']")
print("  - ['in/net.v', 'in/ref.v.boxes']")
print("verilog_design1_top: 'buckram_dix'")
print("verilog_design2_top: 'buckram_dix'")
print("liberty_files: [" + ", ".join("'%s'" % library for library in libraries) + "]")
print("mode: replace")
print("golden_x: free")
print("coarse_cells: true")
print("clock: ['clk', 'ring_clk']")
print("control_rule: off")
print("constants: {scan_en: 0}")
print("reset: {rst_n: 0, ring_rst_n: 0}")
print("reset_cycles: 8")
print("hints: ['in/stages']")
print("budget_wall_s: %s" % wall)
