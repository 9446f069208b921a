include = "signoff/buckram_dix.limits.toml"
design = "design.json"
# The timing audit traces every port bit of the routed 180,000-cell layout, which took over an
# hour at the default time-outs (run timing-3).
patience = 6

[files]
synth = "build/synth/buckram_dix.v"
def = "build/flow/final/buckram_dix.def"
gds = "build/flow/final/buckram_dix.gds"

[[mode]]
name = "func"
sdc = ["constraints/buckram_dix_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/buckram_dix_shift.sdc"]

# The kit's SRAM Liberty, less its placeholder power tables (make macro-views): the limits'
# macro_mw, the requirements' full-load estimates for IR, is then each macro's whole power.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/macro_views/fakeregfile_128x64.lib" }
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "build/macro_views/fakeram7_64x256.lib" }
model = ["rtl/macro_models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into 16 chains after the floorplan"

# PORTS IN SHIFT MODE
# Scan shift runs both clocks at 10 ns from one tester; every port gets a budget of its own.
[[timing.port]]
name = ["s_axis_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = ["m_data_*", "m_meta_*", "desc_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# SCAN PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# POWER FEED POINTS
# The 50 um bump array over the M9 straps, written by 'make power-sources' (scripts/power_sources.py) from
# the final DEF of run flow-6; the outline is that of every run since flow-3, the grid that of flow-6.
[power]
sources.VDD = [["M9", 7.160, 25.460], ["M9", 7.160, 27.460], ["M9", 7.160, 29.460], ["M9", 7.160, 31.460], ["M9", 7.160, 33.460], ["M9", 7.160, 35.460], ["M9", 7.160, 37.460], ["M9", 7.160, 39.460], ["M9", 7.160, 125.460], ["M9", 7.160, 127.460], ["M9", 7.160, 129.460], ["M9", 7.160, 131.460], ["M9", 7.160, 133.460], ["M9", 7.160, 135.460], ["M9", 7.160, 137.460], ["M9", 7.160, 139.460], ["M9", 13.160, 25.460], ["M9", 13.160, 27.460], ["M9", 13.160, 29.460], ["M9", 13.160, 31.460], ["M9", 13.160, 33.460], ["M9", 13.160, 35.460], ["M9", 13.160, 37.460], ["M9", 13.160, 39.460], ["M9", 13.160, 125.460], ["M9", 13.160, 127.460], ["M9", 13.160, 129.460], ["M9", 13.160, 131.460], ["M9", 13.160, 133.460], ["M9", 13.160, 135.460], ["M9", 13.160, 137.460], ["M9", 13.160, 139.460], ["M9", 55.160, 75.460], ["M9", 55.160, 77.460], ["M9", 55.160, 79.460], ["M9", 55.160, 81.460], ["M9", 55.160, 83.460], ["M9", 55.160, 85.460], ["M9", 55.160, 87.460], ["M9", 55.160, 89.460], ["M9", 55.160, 175.460], ["M9", 55.160, 177.460], ["M9", 55.160, 179.460], ["M9", 55.160, 181.460], ["M9", 55.160, 183.460], ["M9", 55.160, 185.460], ["M9", 55.160, 187.460], ["M9", 55.160, 189.460], ["M9", 61.160, 75.460], ["M9", 61.160, 77.460], ["M9", 61.160, 79.460], ["M9", 61.160, 81.460], ["M9", 61.160, 83.460], ["M9", 61.160, 85.460], ["M9", 61.160, 87.460], ["M9", 61.160, 89.460], ["M9", 61.160, 175.460], ["M9", 61.160, 177.460], ["M9", 61.160, 179.460], ["M9", 61.160, 181.460], ["M9", 61.160, 183.460], ["M9", 61.160, 185.460], ["M9", 61.160, 187.460], ["M9", 61.160, 189.460], ["M9", 67.160, 75.460], ["M9", 67.160, 77.460], ["M9", 67.160, 79.460], ["M9", 67.160, 81.460], ["M9", 67.160, 83.460], ["M9", 67.160, 85.460], ["M9", 67.160, 87.460], ["M9", 67.160, 89.460], ["M9", 67.160, 175.460], ["M9", 67.160, 177.460], ["M9", 67.160, 179.460], ["M9", 67.160, 181.460], ["M9", 67.160, 183.460], ["M9", 67.160, 185.460], ["M9", 67.160, 187.460], ["M9", 67.160, 189.460], ["M9", 109.160, 25.460], ["M9", 109.160, 27.460], ["M9", 109.160, 29.460], ["M9", 109.160, 31.460], ["M9", 109.160, 33.460], ["M9", 109.160, 35.460], ["M9", 109.160, 37.460], ["M9", 109.160, 39.460], ["M9", 109.160, 125.460], ["M9", 109.160, 127.460], ["M9", 109.160, 129.460], ["M9", 109.160, 131.460], ["M9", 109.160, 133.460], ["M9", 109.160, 135.460], ["M9", 109.160, 137.460], ["M9", 109.160, 139.460], ["M9", 115.160, 25.460], ["M9", 115.160, 27.460], ["M9", 115.160, 29.460], ["M9", 115.160, 31.460], ["M9", 115.160, 33.460], ["M9", 115.160, 35.460], ["M9", 115.160, 37.460], ["M9", 115.160, 39.460], ["M9", 115.160, 125.460], ["M9", 115.160, 127.460], ["M9", 115.160, 129.460], ["M9", 115.160, 131.460], ["M9", 115.160, 133.460], ["M9", 115.160, 135.460], ["M9", 115.160, 137.460], ["M9", 115.160, 139.460], ["M9", 157.160, 75.460], ["M9", 157.160, 77.460], ["M9", 157.160, 79.460], ["M9", 157.160, 81.460], ["M9", 157.160, 83.460], ["M9", 157.160, 85.460], ["M9", 157.160, 87.460], ["M9", 157.160, 89.460], ["M9", 157.160, 175.460], ["M9", 157.160, 177.460], ["M9", 157.160, 179.460], ["M9", 157.160, 181.460], ["M9", 157.160, 183.460], ["M9", 157.160, 185.460], ["M9", 157.160, 187.460], ["M9", 157.160, 189.460], ["M9", 163.160, 75.460], ["M9", 163.160, 77.460], ["M9", 163.160, 79.460], ["M9", 163.160, 81.460], ["M9", 163.160, 83.460], ["M9", 163.160, 85.460], ["M9", 163.160, 87.460], ["M9", 163.160, 89.460], ["M9", 163.160, 175.460], ["M9", 163.160, 177.460], ["M9", 163.160, 179.460], ["M9", 163.160, 181.460], ["M9", 163.160, 183.460], ["M9", 163.160, 185.460], ["M9", 163.160, 187.460], ["M9", 163.160, 189.460], ["M9", 205.160, 25.460], ["M9", 205.160, 27.460], ["M9", 205.160, 29.460], ["M9", 205.160, 31.460], ["M9", 205.160, 33.460], ["M9", 205.160, 35.460], ["M9", 205.160, 37.460], ["M9", 205.160, 39.460], ["M9", 205.160, 125.460], ["M9", 205.160, 127.460], ["M9", 205.160, 129.460], ["M9", 205.160, 131.460], ["M9", 205.160, 133.460], ["M9", 205.160, 135.460], ["M9", 205.160, 137.460], ["M9", 205.160, 139.460], ["M9", 211.160, 25.460], ["M9", 211.160, 27.460], ["M9", 211.160, 29.460], ["M9", 211.160, 31.460], ["M9", 211.160, 33.460], ["M9", 211.160, 35.460], ["M9", 211.160, 37.460], ["M9", 211.160, 39.460], ["M9", 211.160, 125.460], ["M9", 211.160, 127.460], ["M9", 211.160, 129.460], ["M9", 211.160, 131.460], ["M9", 211.160, 133.460], ["M9", 211.160, 135.460], ["M9", 211.160, 137.460], ["M9", 211.160, 139.460], ["M9", 217.160, 25.460], ["M9", 217.160, 27.460], ["M9", 217.160, 29.460], ["M9", 217.160, 31.460], ["M9", 217.160, 33.460], ["M9", 217.160, 35.460], ["M9", 217.160, 37.460], ["M9", 217.160, 39.460], ["M9", 217.160, 125.460], ["M9", 217.160, 127.460], ["M9", 217.160, 129.460], ["M9", 217.160, 131.460], ["M9", 217.160, 133.460], ["M9", 217.160, 135.460], ["M9", 217.160, 137.460], ["M9", 217.160, 139.460], ["M9", 259.160, 75.460], ["M9", 259.160, 77.460], ["M9", 259.160, 79.460], ["M9", 259.160, 81.460], ["M9", 259.160, 83.460], ["M9", 259.160, 85.460], ["M9", 259.160, 87.460], ["M9", 259.160, 89.460], ["M9", 259.160, 175.460], ["M9", 259.160, 177.460], ["M9", 259.160, 179.460], ["M9", 259.160, 181.460], ["M9", 259.160, 183.460], ["M9", 259.160, 185.460], ["M9", 259.160, 187.460], ["M9", 259.160, 189.460], ["M9", 265.160, 75.460], ["M9", 265.160, 77.460], ["M9", 265.160, 79.460], ["M9", 265.160, 81.460], ["M9", 265.160, 83.460], ["M9", 265.160, 85.460], ["M9", 265.160, 87.460], ["M9", 265.160, 89.460], ["M9", 265.160, 175.460], ["M9", 265.160, 177.460], ["M9", 265.160, 179.460], ["M9", 265.160, 181.460], ["M9", 265.160, 183.460], ["M9", 265.160, 185.460], ["M9", 265.160, 187.460], ["M9", 265.160, 189.460], ["M9", 307.160, 25.460], ["M9", 307.160, 27.460], ["M9", 307.160, 29.460], ["M9", 307.160, 31.460], ["M9", 307.160, 33.460], ["M9", 307.160, 35.460], ["M9", 307.160, 37.460], ["M9", 307.160, 39.460], ["M9", 307.160, 125.460], ["M9", 307.160, 127.460], ["M9", 307.160, 129.460], ["M9", 307.160, 131.460], ["M9", 307.160, 133.460], ["M9", 307.160, 135.460], ["M9", 307.160, 137.460], ["M9", 307.160, 139.460], ["M9", 313.160, 25.460], ["M9", 313.160, 27.460], ["M9", 313.160, 29.460], ["M9", 313.160, 31.460], ["M9", 313.160, 33.460], ["M9", 313.160, 35.460], ["M9", 313.160, 37.460], ["M9", 313.160, 39.460], ["M9", 313.160, 125.460], ["M9", 313.160, 127.460], ["M9", 313.160, 129.460], ["M9", 313.160, 131.460], ["M9", 313.160, 133.460], ["M9", 313.160, 135.460], ["M9", 313.160, 137.460], ["M9", 313.160, 139.460]]
sources.VSS = [["M9", 4.160, 75.460], ["M9", 4.160, 77.460], ["M9", 4.160, 79.460], ["M9", 4.160, 81.460], ["M9", 4.160, 83.460], ["M9", 4.160, 85.460], ["M9", 4.160, 87.460], ["M9", 4.160, 89.460], ["M9", 4.160, 175.460], ["M9", 4.160, 177.460], ["M9", 4.160, 179.460], ["M9", 4.160, 181.460], ["M9", 4.160, 183.460], ["M9", 4.160, 185.460], ["M9", 4.160, 187.460], ["M9", 4.160, 189.460], ["M9", 10.160, 75.460], ["M9", 10.160, 77.460], ["M9", 10.160, 79.460], ["M9", 10.160, 81.460], ["M9", 10.160, 83.460], ["M9", 10.160, 85.460], ["M9", 10.160, 87.460], ["M9", 10.160, 89.460], ["M9", 10.160, 175.460], ["M9", 10.160, 177.460], ["M9", 10.160, 179.460], ["M9", 10.160, 181.460], ["M9", 10.160, 183.460], ["M9", 10.160, 185.460], ["M9", 10.160, 187.460], ["M9", 10.160, 189.460], ["M9", 16.160, 75.460], ["M9", 16.160, 77.460], ["M9", 16.160, 79.460], ["M9", 16.160, 81.460], ["M9", 16.160, 83.460], ["M9", 16.160, 85.460], ["M9", 16.160, 87.460], ["M9", 16.160, 89.460], ["M9", 16.160, 175.460], ["M9", 16.160, 177.460], ["M9", 16.160, 179.460], ["M9", 16.160, 181.460], ["M9", 16.160, 183.460], ["M9", 16.160, 185.460], ["M9", 16.160, 187.460], ["M9", 16.160, 189.460], ["M9", 58.160, 25.460], ["M9", 58.160, 27.460], ["M9", 58.160, 29.460], ["M9", 58.160, 31.460], ["M9", 58.160, 33.460], ["M9", 58.160, 35.460], ["M9", 58.160, 37.460], ["M9", 58.160, 39.460], ["M9", 58.160, 125.460], ["M9", 58.160, 127.460], ["M9", 58.160, 129.460], ["M9", 58.160, 131.460], ["M9", 58.160, 133.460], ["M9", 58.160, 135.460], ["M9", 58.160, 137.460], ["M9", 58.160, 139.460], ["M9", 64.160, 25.460], ["M9", 64.160, 27.460], ["M9", 64.160, 29.460], ["M9", 64.160, 31.460], ["M9", 64.160, 33.460], ["M9", 64.160, 35.460], ["M9", 64.160, 37.460], ["M9", 64.160, 39.460], ["M9", 64.160, 125.460], ["M9", 64.160, 127.460], ["M9", 64.160, 129.460], ["M9", 64.160, 131.460], ["M9", 64.160, 133.460], ["M9", 64.160, 135.460], ["M9", 64.160, 137.460], ["M9", 64.160, 139.460], ["M9", 106.160, 75.460], ["M9", 106.160, 77.460], ["M9", 106.160, 79.460], ["M9", 106.160, 81.460], ["M9", 106.160, 83.460], ["M9", 106.160, 85.460], ["M9", 106.160, 87.460], ["M9", 106.160, 89.460], ["M9", 106.160, 175.460], ["M9", 106.160, 177.460], ["M9", 106.160, 179.460], ["M9", 106.160, 181.460], ["M9", 106.160, 183.460], ["M9", 106.160, 185.460], ["M9", 106.160, 187.460], ["M9", 106.160, 189.460], ["M9", 112.160, 75.460], ["M9", 112.160, 77.460], ["M9", 112.160, 79.460], ["M9", 112.160, 81.460], ["M9", 112.160, 83.460], ["M9", 112.160, 85.460], ["M9", 112.160, 87.460], ["M9", 112.160, 89.460], ["M9", 112.160, 175.460], ["M9", 112.160, 177.460], ["M9", 112.160, 179.460], ["M9", 112.160, 181.460], ["M9", 112.160, 183.460], ["M9", 112.160, 185.460], ["M9", 112.160, 187.460], ["M9", 112.160, 189.460], ["M9", 118.160, 75.460], ["M9", 118.160, 77.460], ["M9", 118.160, 79.460], ["M9", 118.160, 81.460], ["M9", 118.160, 83.460], ["M9", 118.160, 85.460], ["M9", 118.160, 87.460], ["M9", 118.160, 89.460], ["M9", 118.160, 175.460], ["M9", 118.160, 177.460], ["M9", 118.160, 179.460], ["M9", 118.160, 181.460], ["M9", 118.160, 183.460], ["M9", 118.160, 185.460], ["M9", 118.160, 187.460], ["M9", 118.160, 189.460], ["M9", 154.160, 25.460], ["M9", 154.160, 27.460], ["M9", 154.160, 29.460], ["M9", 154.160, 31.460], ["M9", 154.160, 33.460], ["M9", 154.160, 35.460], ["M9", 154.160, 37.460], ["M9", 154.160, 39.460], ["M9", 154.160, 125.460], ["M9", 154.160, 127.460], ["M9", 154.160, 129.460], ["M9", 154.160, 131.460], ["M9", 154.160, 133.460], ["M9", 154.160, 135.460], ["M9", 154.160, 137.460], ["M9", 154.160, 139.460], ["M9", 160.160, 25.460], ["M9", 160.160, 27.460], ["M9", 160.160, 29.460], ["M9", 160.160, 31.460], ["M9", 160.160, 33.460], ["M9", 160.160, 35.460], ["M9", 160.160, 37.460], ["M9", 160.160, 39.460], ["M9", 160.160, 125.460], ["M9", 160.160, 127.460], ["M9", 160.160, 129.460], ["M9", 160.160, 131.460], ["M9", 160.160, 133.460], ["M9", 160.160, 135.460], ["M9", 160.160, 137.460], ["M9", 160.160, 139.460], ["M9", 166.160, 25.460], ["M9", 166.160, 27.460], ["M9", 166.160, 29.460], ["M9", 166.160, 31.460], ["M9", 166.160, 33.460], ["M9", 166.160, 35.460], ["M9", 166.160, 37.460], ["M9", 166.160, 39.460], ["M9", 166.160, 125.460], ["M9", 166.160, 127.460], ["M9", 166.160, 129.460], ["M9", 166.160, 131.460], ["M9", 166.160, 133.460], ["M9", 166.160, 135.460], ["M9", 166.160, 137.460], ["M9", 166.160, 139.460], ["M9", 208.160, 75.460], ["M9", 208.160, 77.460], ["M9", 208.160, 79.460], ["M9", 208.160, 81.460], ["M9", 208.160, 83.460], ["M9", 208.160, 85.460], ["M9", 208.160, 87.460], ["M9", 208.160, 89.460], ["M9", 208.160, 175.460], ["M9", 208.160, 177.460], ["M9", 208.160, 179.460], ["M9", 208.160, 181.460], ["M9", 208.160, 183.460], ["M9", 208.160, 185.460], ["M9", 208.160, 187.460], ["M9", 208.160, 189.460], ["M9", 214.160, 75.460], ["M9", 214.160, 77.460], ["M9", 214.160, 79.460], ["M9", 214.160, 81.460], ["M9", 214.160, 83.460], ["M9", 214.160, 85.460], ["M9", 214.160, 87.460], ["M9", 214.160, 89.460], ["M9", 214.160, 175.460], ["M9", 214.160, 177.460], ["M9", 214.160, 179.460], ["M9", 214.160, 181.460], ["M9", 214.160, 183.460], ["M9", 214.160, 185.460], ["M9", 214.160, 187.460], ["M9", 214.160, 189.460], ["M9", 256.160, 25.460], ["M9", 256.160, 27.460], ["M9", 256.160, 29.460], ["M9", 256.160, 31.460], ["M9", 256.160, 33.460], ["M9", 256.160, 35.460], ["M9", 256.160, 37.460], ["M9", 256.160, 39.460], ["M9", 256.160, 125.460], ["M9", 256.160, 127.460], ["M9", 256.160, 129.460], ["M9", 256.160, 131.460], ["M9", 256.160, 133.460], ["M9", 256.160, 135.460], ["M9", 256.160, 137.460], ["M9", 256.160, 139.460], ["M9", 262.160, 25.460], ["M9", 262.160, 27.460], ["M9", 262.160, 29.460], ["M9", 262.160, 31.460], ["M9", 262.160, 33.460], ["M9", 262.160, 35.460], ["M9", 262.160, 37.460], ["M9", 262.160, 39.460], ["M9", 262.160, 125.460], ["M9", 262.160, 127.460], ["M9", 262.160, 129.460], ["M9", 262.160, 131.460], ["M9", 262.160, 133.460], ["M9", 262.160, 135.460], ["M9", 262.160, 137.460], ["M9", 262.160, 139.460], ["M9", 268.160, 25.460], ["M9", 268.160, 27.460], ["M9", 268.160, 29.460], ["M9", 268.160, 31.460], ["M9", 268.160, 33.460], ["M9", 268.160, 35.460], ["M9", 268.160, 37.460], ["M9", 268.160, 39.460], ["M9", 268.160, 125.460], ["M9", 268.160, 127.460], ["M9", 268.160, 129.460], ["M9", 268.160, 131.460], ["M9", 268.160, 133.460], ["M9", 268.160, 135.460], ["M9", 268.160, 137.460], ["M9", 268.160, 139.460], ["M9", 304.160, 75.460], ["M9", 304.160, 77.460], ["M9", 304.160, 79.460], ["M9", 304.160, 81.460], ["M9", 304.160, 83.460], ["M9", 304.160, 85.460], ["M9", 304.160, 87.460], ["M9", 304.160, 89.460], ["M9", 304.160, 175.460], ["M9", 304.160, 177.460], ["M9", 304.160, 179.460], ["M9", 304.160, 181.460], ["M9", 304.160, 183.460], ["M9", 304.160, 185.460], ["M9", 304.160, 187.460], ["M9", 304.160, 189.460], ["M9", 310.160, 75.460], ["M9", 310.160, 77.460], ["M9", 310.160, 79.460], ["M9", 310.160, 81.460], ["M9", 310.160, 83.460], ["M9", 310.160, 85.460], ["M9", 310.160, 87.460], ["M9", 310.160, 89.460], ["M9", 310.160, 175.460], ["M9", 310.160, 177.460], ["M9", 310.160, 179.460], ["M9", 310.160, 181.460], ["M9", 310.160, 183.460], ["M9", 310.160, 185.460], ["M9", 310.160, 187.460], ["M9", 310.160, 189.460], ["M9", 316.160, 75.460], ["M9", 316.160, 77.460], ["M9", 316.160, 79.460], ["M9", 316.160, 81.460], ["M9", 316.160, 83.460], ["M9", 316.160, 85.460], ["M9", 316.160, 87.460], ["M9", 316.160, 89.460], ["M9", 316.160, 175.460], ["M9", 316.160, 177.460], ["M9", 316.160, 179.460], ["M9", 316.160, 181.460], ["M9", 316.160, 183.460], ["M9", 316.160, 185.460], ["M9", 316.160, 187.460], ["M9", 316.160, 189.460]]

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_15"]
reason = "DLLx1 lockup latch on the core clock ahead of the ring_clk tail of scan chain 15; it holds the last core bit while ring_clk shifts"

[[allow]]
what = "unread_input"
names = ["desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]"]
reason = "descriptor bits 122 to 112 are reserved and sent as 0; the block does not check them"

[[allow]]
what = "unread_input"
names = ["s_axis_tlast"]
reason = "each beat names its connection in TUSER and its length in TKEEP, and PDU boundaries are tracked by length, so the engines need no segment end; the flag is carried to the ingress buffer and left unused there"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_control.u_core_sync.stage1"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through a two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_control.u_ring_sync.stage1"]
modes = ["func"]
reason = "ring_rst_n is asserted asynchronously and released through a two-stage synchronizer on ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.core_reset_request", "u_ring_bridge.request_toggle", "u_ring_bridge.response_toggle", "u_ring_bridge.ring_clearing"]
reason = "single-bit levels and toggles of the ring bridge's handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.held_write", "u_ring_bridge.held_offset", "u_ring_bridge.held_bank", "u_ring_bridge.held_write_data"]
to = ["u_ring_bridge.chain_request_write", "u_ring_bridge.chain_request_offset", "u_ring_bridge.chain_request_bank", "u_ring_bridge.chain_request_write_data"]
reason = "the ring request is held on ring_clk before request_toggle moves, and the core takes it only once the synchronized toggle differs from the last one taken"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.result_status", "u_ring_bridge.result_read_data"]
to = ["u_ring_stop.held_status", "u_ring_stop.held_data", "u_ring_stop.ring_out_data"]
reason = "the core holds the result before response_toggle moves, and the ring side reads it only once the synchronized toggle matches its request"

[[crossing]]
scheme = "other"
from = ["u_reset_control.u_ring_sync.stage2"]
to = ["scan_out"]
reason = "scan chain 15 ends on ring_clk flops, and the scan stitching puts this one last by name; scan_out carries it and is read only by the tester in shift mode"
