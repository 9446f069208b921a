kind = "block"
kit = "asap7"

# Planned size is about 80,000 cells; this is a ceiling at twice that.
cells = 160000

[limits]
# 3% per rail at 1.25 times full-load power. Static drop is linear in current,
# so the bar at the full-load workload's own power is 3 / 1.25 = 2.4%.
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# SRAM power at full load, estimates for IR analysis
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram7_64x256 = 5.0

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.740
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# PORTS IN FUNCTIONAL MODE

# TCP offload abuts on the west edge
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# DMA fabric on the east and north edges
[[timing.port]]
name = ["m_data_*", "m_meta_*", "desc_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Register ring, timed against ring_clk
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Clock and reset inputs
[[timing.port]]
name = ["clk", "ring_clk", "rst_n", "ring_rst_n"]
driver = "BUFx2_ASAP7_75t_R"

# FIGURES FROM THE TESTBENCH

# Stream bytes accepted per core cycle in the sustained workload, four engines busy:
# 86 GB/s at 1.35 GHz
[[goal]]
figure = "bench_stream_bytes_per_cycle"
min = 63.7

# Cycles from the first stream beat with payload to its first W beat, no backpressure
[[goal]]
figure = "bench_first_write_latency"
max = 16
