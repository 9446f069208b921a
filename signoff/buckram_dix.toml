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
# The 50 um bump array over the M9 straps, 7 by 5 bumps, written by 'make power-sources'
# (scripts/power_sources.py) from the placed DEF of run flow-23. The placed DEF of flow-24,
# whose outline is the same, gives the same array.
[power]
sources.VDD = [["M9", 19.160, 6.940], ["M9", 19.160, 8.940], ["M9", 19.160, 10.940], ["M9", 19.160, 12.940], ["M9", 19.160, 14.940], ["M9", 19.160, 16.940], ["M9", 19.160, 18.940], ["M9", 19.160, 20.940], ["M9", 19.160, 106.940], ["M9", 19.160, 108.940], ["M9", 19.160, 110.940], ["M9", 19.160, 112.940], ["M9", 19.160, 114.940], ["M9", 19.160, 116.940], ["M9", 19.160, 118.940], ["M9", 19.160, 120.940], ["M9", 19.160, 206.940], ["M9", 19.160, 208.940], ["M9", 19.160, 210.940], ["M9", 19.160, 212.940], ["M9", 19.160, 214.940], ["M9", 19.160, 216.940], ["M9", 19.160, 218.940], ["M9", 19.160, 220.940], ["M9", 25.160, 6.940], ["M9", 25.160, 8.940], ["M9", 25.160, 10.940], ["M9", 25.160, 12.940], ["M9", 25.160, 14.940], ["M9", 25.160, 16.940], ["M9", 25.160, 18.940], ["M9", 25.160, 20.940], ["M9", 25.160, 106.940], ["M9", 25.160, 108.940], ["M9", 25.160, 110.940], ["M9", 25.160, 112.940], ["M9", 25.160, 114.940], ["M9", 25.160, 116.940], ["M9", 25.160, 118.940], ["M9", 25.160, 120.940], ["M9", 25.160, 206.940], ["M9", 25.160, 208.940], ["M9", 25.160, 210.940], ["M9", 25.160, 212.940], ["M9", 25.160, 214.940], ["M9", 25.160, 216.940], ["M9", 25.160, 218.940], ["M9", 25.160, 220.940], ["M9", 67.160, 56.940], ["M9", 67.160, 58.940], ["M9", 67.160, 60.940], ["M9", 67.160, 62.940], ["M9", 67.160, 64.940], ["M9", 67.160, 66.940], ["M9", 67.160, 68.940], ["M9", 67.160, 70.940], ["M9", 67.160, 156.940], ["M9", 67.160, 158.940], ["M9", 67.160, 160.940], ["M9", 67.160, 162.940], ["M9", 67.160, 164.940], ["M9", 67.160, 166.940], ["M9", 67.160, 168.940], ["M9", 67.160, 170.940], ["M9", 73.160, 56.940], ["M9", 73.160, 58.940], ["M9", 73.160, 60.940], ["M9", 73.160, 62.940], ["M9", 73.160, 64.940], ["M9", 73.160, 66.940], ["M9", 73.160, 68.940], ["M9", 73.160, 70.940], ["M9", 73.160, 156.940], ["M9", 73.160, 158.940], ["M9", 73.160, 160.940], ["M9", 73.160, 162.940], ["M9", 73.160, 164.940], ["M9", 73.160, 166.940], ["M9", 73.160, 168.940], ["M9", 73.160, 170.940], ["M9", 115.160, 6.940], ["M9", 115.160, 8.940], ["M9", 115.160, 10.940], ["M9", 115.160, 12.940], ["M9", 115.160, 14.940], ["M9", 115.160, 16.940], ["M9", 115.160, 18.940], ["M9", 115.160, 20.940], ["M9", 115.160, 106.940], ["M9", 115.160, 108.940], ["M9", 115.160, 110.940], ["M9", 115.160, 112.940], ["M9", 115.160, 114.940], ["M9", 115.160, 116.940], ["M9", 115.160, 118.940], ["M9", 115.160, 120.940], ["M9", 115.160, 206.940], ["M9", 115.160, 208.940], ["M9", 115.160, 210.940], ["M9", 115.160, 212.940], ["M9", 115.160, 214.940], ["M9", 115.160, 216.940], ["M9", 115.160, 218.940], ["M9", 115.160, 220.940], ["M9", 121.160, 6.940], ["M9", 121.160, 8.940], ["M9", 121.160, 10.940], ["M9", 121.160, 12.940], ["M9", 121.160, 14.940], ["M9", 121.160, 16.940], ["M9", 121.160, 18.940], ["M9", 121.160, 20.940], ["M9", 121.160, 106.940], ["M9", 121.160, 108.940], ["M9", 121.160, 110.940], ["M9", 121.160, 112.940], ["M9", 121.160, 114.940], ["M9", 121.160, 116.940], ["M9", 121.160, 118.940], ["M9", 121.160, 120.940], ["M9", 121.160, 206.940], ["M9", 121.160, 208.940], ["M9", 121.160, 210.940], ["M9", 121.160, 212.940], ["M9", 121.160, 214.940], ["M9", 121.160, 216.940], ["M9", 121.160, 218.940], ["M9", 121.160, 220.940], ["M9", 127.160, 6.940], ["M9", 127.160, 8.940], ["M9", 127.160, 10.940], ["M9", 127.160, 12.940], ["M9", 127.160, 14.940], ["M9", 127.160, 16.940], ["M9", 127.160, 18.940], ["M9", 127.160, 20.940], ["M9", 127.160, 106.940], ["M9", 127.160, 108.940], ["M9", 127.160, 110.940], ["M9", 127.160, 112.940], ["M9", 127.160, 114.940], ["M9", 127.160, 116.940], ["M9", 127.160, 118.940], ["M9", 127.160, 120.940], ["M9", 127.160, 206.940], ["M9", 127.160, 208.940], ["M9", 127.160, 210.940], ["M9", 127.160, 212.940], ["M9", 127.160, 214.940], ["M9", 127.160, 216.940], ["M9", 127.160, 218.940], ["M9", 127.160, 220.940], ["M9", 169.160, 56.940], ["M9", 169.160, 58.940], ["M9", 169.160, 60.940], ["M9", 169.160, 62.940], ["M9", 169.160, 64.940], ["M9", 169.160, 66.940], ["M9", 169.160, 68.940], ["M9", 169.160, 70.940], ["M9", 169.160, 156.940], ["M9", 169.160, 158.940], ["M9", 169.160, 160.940], ["M9", 169.160, 162.940], ["M9", 169.160, 164.940], ["M9", 169.160, 166.940], ["M9", 169.160, 168.940], ["M9", 169.160, 170.940], ["M9", 175.160, 56.940], ["M9", 175.160, 58.940], ["M9", 175.160, 60.940], ["M9", 175.160, 62.940], ["M9", 175.160, 64.940], ["M9", 175.160, 66.940], ["M9", 175.160, 68.940], ["M9", 175.160, 70.940], ["M9", 175.160, 156.940], ["M9", 175.160, 158.940], ["M9", 175.160, 160.940], ["M9", 175.160, 162.940], ["M9", 175.160, 164.940], ["M9", 175.160, 166.940], ["M9", 175.160, 168.940], ["M9", 175.160, 170.940], ["M9", 217.160, 6.940], ["M9", 217.160, 8.940], ["M9", 217.160, 10.940], ["M9", 217.160, 12.940], ["M9", 217.160, 14.940], ["M9", 217.160, 16.940], ["M9", 217.160, 18.940], ["M9", 217.160, 20.940], ["M9", 217.160, 106.940], ["M9", 217.160, 108.940], ["M9", 217.160, 110.940], ["M9", 217.160, 112.940], ["M9", 217.160, 114.940], ["M9", 217.160, 116.940], ["M9", 217.160, 118.940], ["M9", 217.160, 120.940], ["M9", 217.160, 206.940], ["M9", 217.160, 208.940], ["M9", 217.160, 210.940], ["M9", 217.160, 212.940], ["M9", 217.160, 214.940], ["M9", 217.160, 216.940], ["M9", 217.160, 218.940], ["M9", 217.160, 220.940], ["M9", 223.160, 6.940], ["M9", 223.160, 8.940], ["M9", 223.160, 10.940], ["M9", 223.160, 12.940], ["M9", 223.160, 14.940], ["M9", 223.160, 16.940], ["M9", 223.160, 18.940], ["M9", 223.160, 20.940], ["M9", 223.160, 106.940], ["M9", 223.160, 108.940], ["M9", 223.160, 110.940], ["M9", 223.160, 112.940], ["M9", 223.160, 114.940], ["M9", 223.160, 116.940], ["M9", 223.160, 118.940], ["M9", 223.160, 120.940], ["M9", 223.160, 206.940], ["M9", 223.160, 208.940], ["M9", 223.160, 210.940], ["M9", 223.160, 212.940], ["M9", 223.160, 214.940], ["M9", 223.160, 216.940], ["M9", 223.160, 218.940], ["M9", 223.160, 220.940], ["M9", 265.160, 56.940], ["M9", 265.160, 58.940], ["M9", 265.160, 60.940], ["M9", 265.160, 62.940], ["M9", 265.160, 64.940], ["M9", 265.160, 66.940], ["M9", 265.160, 68.940], ["M9", 265.160, 70.940], ["M9", 265.160, 156.940], ["M9", 265.160, 158.940], ["M9", 265.160, 160.940], ["M9", 265.160, 162.940], ["M9", 265.160, 164.940], ["M9", 265.160, 166.940], ["M9", 265.160, 168.940], ["M9", 265.160, 170.940], ["M9", 271.160, 56.940], ["M9", 271.160, 58.940], ["M9", 271.160, 60.940], ["M9", 271.160, 62.940], ["M9", 271.160, 64.940], ["M9", 271.160, 66.940], ["M9", 271.160, 68.940], ["M9", 271.160, 70.940], ["M9", 271.160, 156.940], ["M9", 271.160, 158.940], ["M9", 271.160, 160.940], ["M9", 271.160, 162.940], ["M9", 271.160, 164.940], ["M9", 271.160, 166.940], ["M9", 271.160, 168.940], ["M9", 271.160, 170.940], ["M9", 277.160, 56.940], ["M9", 277.160, 58.940], ["M9", 277.160, 60.940], ["M9", 277.160, 62.940], ["M9", 277.160, 64.940], ["M9", 277.160, 66.940], ["M9", 277.160, 68.940], ["M9", 277.160, 70.940], ["M9", 277.160, 156.940], ["M9", 277.160, 158.940], ["M9", 277.160, 160.940], ["M9", 277.160, 162.940], ["M9", 277.160, 164.940], ["M9", 277.160, 166.940], ["M9", 277.160, 168.940], ["M9", 277.160, 170.940], ["M9", 319.160, 6.940], ["M9", 319.160, 8.940], ["M9", 319.160, 10.940], ["M9", 319.160, 12.940], ["M9", 319.160, 14.940], ["M9", 319.160, 16.940], ["M9", 319.160, 18.940], ["M9", 319.160, 20.940], ["M9", 319.160, 106.940], ["M9", 319.160, 108.940], ["M9", 319.160, 110.940], ["M9", 319.160, 112.940], ["M9", 319.160, 114.940], ["M9", 319.160, 116.940], ["M9", 319.160, 118.940], ["M9", 319.160, 120.940], ["M9", 319.160, 206.940], ["M9", 319.160, 208.940], ["M9", 319.160, 210.940], ["M9", 319.160, 212.940], ["M9", 319.160, 214.940], ["M9", 319.160, 216.940], ["M9", 319.160, 218.940], ["M9", 319.160, 220.940], ["M9", 325.160, 6.940], ["M9", 325.160, 8.940], ["M9", 325.160, 10.940], ["M9", 325.160, 12.940], ["M9", 325.160, 14.940], ["M9", 325.160, 16.940], ["M9", 325.160, 18.940], ["M9", 325.160, 20.940], ["M9", 325.160, 106.940], ["M9", 325.160, 108.940], ["M9", 325.160, 110.940], ["M9", 325.160, 112.940], ["M9", 325.160, 114.940], ["M9", 325.160, 116.940], ["M9", 325.160, 118.940], ["M9", 325.160, 120.940], ["M9", 325.160, 206.940], ["M9", 325.160, 208.940], ["M9", 325.160, 210.940], ["M9", 325.160, 212.940], ["M9", 325.160, 214.940], ["M9", 325.160, 216.940], ["M9", 325.160, 218.940], ["M9", 325.160, 220.940]]
sources.VSS = [["M9", 16.160, 56.940], ["M9", 16.160, 58.940], ["M9", 16.160, 60.940], ["M9", 16.160, 62.940], ["M9", 16.160, 64.940], ["M9", 16.160, 66.940], ["M9", 16.160, 68.940], ["M9", 16.160, 70.940], ["M9", 16.160, 156.940], ["M9", 16.160, 158.940], ["M9", 16.160, 160.940], ["M9", 16.160, 162.940], ["M9", 16.160, 164.940], ["M9", 16.160, 166.940], ["M9", 16.160, 168.940], ["M9", 16.160, 170.940], ["M9", 22.160, 56.940], ["M9", 22.160, 58.940], ["M9", 22.160, 60.940], ["M9", 22.160, 62.940], ["M9", 22.160, 64.940], ["M9", 22.160, 66.940], ["M9", 22.160, 68.940], ["M9", 22.160, 70.940], ["M9", 22.160, 156.940], ["M9", 22.160, 158.940], ["M9", 22.160, 160.940], ["M9", 22.160, 162.940], ["M9", 22.160, 164.940], ["M9", 22.160, 166.940], ["M9", 22.160, 168.940], ["M9", 22.160, 170.940], ["M9", 64.160, 6.940], ["M9", 64.160, 8.940], ["M9", 64.160, 10.940], ["M9", 64.160, 12.940], ["M9", 64.160, 14.940], ["M9", 64.160, 16.940], ["M9", 64.160, 18.940], ["M9", 64.160, 20.940], ["M9", 64.160, 106.940], ["M9", 64.160, 108.940], ["M9", 64.160, 110.940], ["M9", 64.160, 112.940], ["M9", 64.160, 114.940], ["M9", 64.160, 116.940], ["M9", 64.160, 118.940], ["M9", 64.160, 120.940], ["M9", 64.160, 206.940], ["M9", 64.160, 208.940], ["M9", 64.160, 210.940], ["M9", 64.160, 212.940], ["M9", 64.160, 214.940], ["M9", 64.160, 216.940], ["M9", 64.160, 218.940], ["M9", 64.160, 220.940], ["M9", 70.160, 6.940], ["M9", 70.160, 8.940], ["M9", 70.160, 10.940], ["M9", 70.160, 12.940], ["M9", 70.160, 14.940], ["M9", 70.160, 16.940], ["M9", 70.160, 18.940], ["M9", 70.160, 20.940], ["M9", 70.160, 106.940], ["M9", 70.160, 108.940], ["M9", 70.160, 110.940], ["M9", 70.160, 112.940], ["M9", 70.160, 114.940], ["M9", 70.160, 116.940], ["M9", 70.160, 118.940], ["M9", 70.160, 120.940], ["M9", 70.160, 206.940], ["M9", 70.160, 208.940], ["M9", 70.160, 210.940], ["M9", 70.160, 212.940], ["M9", 70.160, 214.940], ["M9", 70.160, 216.940], ["M9", 70.160, 218.940], ["M9", 70.160, 220.940], ["M9", 76.160, 6.940], ["M9", 76.160, 8.940], ["M9", 76.160, 10.940], ["M9", 76.160, 12.940], ["M9", 76.160, 14.940], ["M9", 76.160, 16.940], ["M9", 76.160, 18.940], ["M9", 76.160, 20.940], ["M9", 76.160, 106.940], ["M9", 76.160, 108.940], ["M9", 76.160, 110.940], ["M9", 76.160, 112.940], ["M9", 76.160, 114.940], ["M9", 76.160, 116.940], ["M9", 76.160, 118.940], ["M9", 76.160, 120.940], ["M9", 76.160, 206.940], ["M9", 76.160, 208.940], ["M9", 76.160, 210.940], ["M9", 76.160, 212.940], ["M9", 76.160, 214.940], ["M9", 76.160, 216.940], ["M9", 76.160, 218.940], ["M9", 76.160, 220.940], ["M9", 118.160, 56.940], ["M9", 118.160, 58.940], ["M9", 118.160, 60.940], ["M9", 118.160, 62.940], ["M9", 118.160, 64.940], ["M9", 118.160, 66.940], ["M9", 118.160, 68.940], ["M9", 118.160, 70.940], ["M9", 118.160, 156.940], ["M9", 118.160, 158.940], ["M9", 118.160, 160.940], ["M9", 118.160, 162.940], ["M9", 118.160, 164.940], ["M9", 118.160, 166.940], ["M9", 118.160, 168.940], ["M9", 118.160, 170.940], ["M9", 124.160, 56.940], ["M9", 124.160, 58.940], ["M9", 124.160, 60.940], ["M9", 124.160, 62.940], ["M9", 124.160, 64.940], ["M9", 124.160, 66.940], ["M9", 124.160, 68.940], ["M9", 124.160, 70.940], ["M9", 124.160, 156.940], ["M9", 124.160, 158.940], ["M9", 124.160, 160.940], ["M9", 124.160, 162.940], ["M9", 124.160, 164.940], ["M9", 124.160, 166.940], ["M9", 124.160, 168.940], ["M9", 124.160, 170.940], ["M9", 166.160, 6.940], ["M9", 166.160, 8.940], ["M9", 166.160, 10.940], ["M9", 166.160, 12.940], ["M9", 166.160, 14.940], ["M9", 166.160, 16.940], ["M9", 166.160, 18.940], ["M9", 166.160, 20.940], ["M9", 166.160, 106.940], ["M9", 166.160, 108.940], ["M9", 166.160, 110.940], ["M9", 166.160, 112.940], ["M9", 166.160, 114.940], ["M9", 166.160, 116.940], ["M9", 166.160, 118.940], ["M9", 166.160, 120.940], ["M9", 166.160, 206.940], ["M9", 166.160, 208.940], ["M9", 166.160, 210.940], ["M9", 166.160, 212.940], ["M9", 166.160, 214.940], ["M9", 166.160, 216.940], ["M9", 166.160, 218.940], ["M9", 166.160, 220.940], ["M9", 172.160, 6.940], ["M9", 172.160, 8.940], ["M9", 172.160, 10.940], ["M9", 172.160, 12.940], ["M9", 172.160, 14.940], ["M9", 172.160, 16.940], ["M9", 172.160, 18.940], ["M9", 172.160, 20.940], ["M9", 172.160, 106.940], ["M9", 172.160, 108.940], ["M9", 172.160, 110.940], ["M9", 172.160, 112.940], ["M9", 172.160, 114.940], ["M9", 172.160, 116.940], ["M9", 172.160, 118.940], ["M9", 172.160, 120.940], ["M9", 172.160, 206.940], ["M9", 172.160, 208.940], ["M9", 172.160, 210.940], ["M9", 172.160, 212.940], ["M9", 172.160, 214.940], ["M9", 172.160, 216.940], ["M9", 172.160, 218.940], ["M9", 172.160, 220.940], ["M9", 214.160, 56.940], ["M9", 214.160, 58.940], ["M9", 214.160, 60.940], ["M9", 214.160, 62.940], ["M9", 214.160, 64.940], ["M9", 214.160, 66.940], ["M9", 214.160, 68.940], ["M9", 214.160, 70.940], ["M9", 214.160, 156.940], ["M9", 214.160, 158.940], ["M9", 214.160, 160.940], ["M9", 214.160, 162.940], ["M9", 214.160, 164.940], ["M9", 214.160, 166.940], ["M9", 214.160, 168.940], ["M9", 214.160, 170.940], ["M9", 220.160, 56.940], ["M9", 220.160, 58.940], ["M9", 220.160, 60.940], ["M9", 220.160, 62.940], ["M9", 220.160, 64.940], ["M9", 220.160, 66.940], ["M9", 220.160, 68.940], ["M9", 220.160, 70.940], ["M9", 220.160, 156.940], ["M9", 220.160, 158.940], ["M9", 220.160, 160.940], ["M9", 220.160, 162.940], ["M9", 220.160, 164.940], ["M9", 220.160, 166.940], ["M9", 220.160, 168.940], ["M9", 220.160, 170.940], ["M9", 226.160, 56.940], ["M9", 226.160, 58.940], ["M9", 226.160, 60.940], ["M9", 226.160, 62.940], ["M9", 226.160, 64.940], ["M9", 226.160, 66.940], ["M9", 226.160, 68.940], ["M9", 226.160, 70.940], ["M9", 226.160, 156.940], ["M9", 226.160, 158.940], ["M9", 226.160, 160.940], ["M9", 226.160, 162.940], ["M9", 226.160, 164.940], ["M9", 226.160, 166.940], ["M9", 226.160, 168.940], ["M9", 226.160, 170.940], ["M9", 268.160, 6.940], ["M9", 268.160, 8.940], ["M9", 268.160, 10.940], ["M9", 268.160, 12.940], ["M9", 268.160, 14.940], ["M9", 268.160, 16.940], ["M9", 268.160, 18.940], ["M9", 268.160, 20.940], ["M9", 268.160, 106.940], ["M9", 268.160, 108.940], ["M9", 268.160, 110.940], ["M9", 268.160, 112.940], ["M9", 268.160, 114.940], ["M9", 268.160, 116.940], ["M9", 268.160, 118.940], ["M9", 268.160, 120.940], ["M9", 268.160, 206.940], ["M9", 268.160, 208.940], ["M9", 268.160, 210.940], ["M9", 268.160, 212.940], ["M9", 268.160, 214.940], ["M9", 268.160, 216.940], ["M9", 268.160, 218.940], ["M9", 268.160, 220.940], ["M9", 274.160, 6.940], ["M9", 274.160, 8.940], ["M9", 274.160, 10.940], ["M9", 274.160, 12.940], ["M9", 274.160, 14.940], ["M9", 274.160, 16.940], ["M9", 274.160, 18.940], ["M9", 274.160, 20.940], ["M9", 274.160, 106.940], ["M9", 274.160, 108.940], ["M9", 274.160, 110.940], ["M9", 274.160, 112.940], ["M9", 274.160, 114.940], ["M9", 274.160, 116.940], ["M9", 274.160, 118.940], ["M9", 274.160, 120.940], ["M9", 274.160, 206.940], ["M9", 274.160, 208.940], ["M9", 274.160, 210.940], ["M9", 274.160, 212.940], ["M9", 274.160, 214.940], ["M9", 274.160, 216.940], ["M9", 274.160, 218.940], ["M9", 274.160, 220.940], ["M9", 316.160, 56.940], ["M9", 316.160, 58.940], ["M9", 316.160, 60.940], ["M9", 316.160, 62.940], ["M9", 316.160, 64.940], ["M9", 316.160, 66.940], ["M9", 316.160, 68.940], ["M9", 316.160, 70.940], ["M9", 316.160, 156.940], ["M9", 316.160, 158.940], ["M9", 316.160, 160.940], ["M9", 316.160, 162.940], ["M9", 316.160, 164.940], ["M9", 316.160, 166.940], ["M9", 316.160, 168.940], ["M9", 316.160, 170.940], ["M9", 322.160, 56.940], ["M9", 322.160, 58.940], ["M9", 322.160, 60.940], ["M9", 322.160, 62.940], ["M9", 322.160, 64.940], ["M9", 322.160, 66.940], ["M9", 322.160, 68.940], ["M9", 322.160, 70.940], ["M9", 322.160, 156.940], ["M9", 322.160, 158.940], ["M9", 322.160, 160.940], ["M9", 322.160, 162.940], ["M9", 322.160, 164.940], ["M9", 322.160, 166.940], ["M9", 322.160, 168.940], ["M9", 322.160, 170.940]]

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
