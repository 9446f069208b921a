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
# (scripts/power_sources.py) from the placed DEF of run flow-22, whose outline follows the
# larger netlist of the eighth RTL change.
[power]
sources.VDD = [["M9", 13.160, 6.210], ["M9", 13.160, 7.700], ["M9", 13.160, 9.700], ["M9", 13.160, 11.700], ["M9", 13.160, 13.700], ["M9", 13.160, 15.700], ["M9", 13.160, 17.700], ["M9", 13.160, 103.700], ["M9", 13.160, 105.700], ["M9", 13.160, 107.700], ["M9", 13.160, 109.700], ["M9", 13.160, 111.700], ["M9", 13.160, 113.700], ["M9", 13.160, 115.700], ["M9", 13.160, 117.700], ["M9", 13.160, 203.700], ["M9", 13.160, 205.700], ["M9", 13.160, 207.700], ["M9", 13.160, 209.700], ["M9", 13.160, 211.700], ["M9", 13.160, 213.700], ["M9", 13.160, 215.700], ["M9", 13.160, 217.700], ["M9", 19.160, 6.210], ["M9", 19.160, 7.700], ["M9", 19.160, 9.700], ["M9", 19.160, 11.700], ["M9", 19.160, 13.700], ["M9", 19.160, 15.700], ["M9", 19.160, 17.700], ["M9", 19.160, 103.700], ["M9", 19.160, 105.700], ["M9", 19.160, 107.700], ["M9", 19.160, 109.700], ["M9", 19.160, 111.700], ["M9", 19.160, 113.700], ["M9", 19.160, 115.700], ["M9", 19.160, 117.700], ["M9", 19.160, 203.700], ["M9", 19.160, 205.700], ["M9", 19.160, 207.700], ["M9", 19.160, 209.700], ["M9", 19.160, 211.700], ["M9", 19.160, 213.700], ["M9", 19.160, 215.700], ["M9", 19.160, 217.700], ["M9", 61.160, 53.700], ["M9", 61.160, 55.700], ["M9", 61.160, 57.700], ["M9", 61.160, 59.700], ["M9", 61.160, 61.700], ["M9", 61.160, 63.700], ["M9", 61.160, 65.700], ["M9", 61.160, 67.700], ["M9", 61.160, 153.700], ["M9", 61.160, 155.700], ["M9", 61.160, 157.700], ["M9", 61.160, 159.700], ["M9", 61.160, 161.700], ["M9", 61.160, 163.700], ["M9", 61.160, 165.700], ["M9", 61.160, 167.700], ["M9", 67.160, 53.700], ["M9", 67.160, 55.700], ["M9", 67.160, 57.700], ["M9", 67.160, 59.700], ["M9", 67.160, 61.700], ["M9", 67.160, 63.700], ["M9", 67.160, 65.700], ["M9", 67.160, 67.700], ["M9", 67.160, 153.700], ["M9", 67.160, 155.700], ["M9", 67.160, 157.700], ["M9", 67.160, 159.700], ["M9", 67.160, 161.700], ["M9", 67.160, 163.700], ["M9", 67.160, 165.700], ["M9", 67.160, 167.700], ["M9", 109.160, 6.210], ["M9", 109.160, 7.700], ["M9", 109.160, 9.700], ["M9", 109.160, 11.700], ["M9", 109.160, 13.700], ["M9", 109.160, 15.700], ["M9", 109.160, 17.700], ["M9", 109.160, 103.700], ["M9", 109.160, 105.700], ["M9", 109.160, 107.700], ["M9", 109.160, 109.700], ["M9", 109.160, 111.700], ["M9", 109.160, 113.700], ["M9", 109.160, 115.700], ["M9", 109.160, 117.700], ["M9", 109.160, 203.700], ["M9", 109.160, 205.700], ["M9", 109.160, 207.700], ["M9", 109.160, 209.700], ["M9", 109.160, 211.700], ["M9", 109.160, 213.700], ["M9", 109.160, 215.700], ["M9", 109.160, 217.700], ["M9", 115.160, 6.210], ["M9", 115.160, 7.700], ["M9", 115.160, 9.700], ["M9", 115.160, 11.700], ["M9", 115.160, 13.700], ["M9", 115.160, 15.700], ["M9", 115.160, 17.700], ["M9", 115.160, 103.700], ["M9", 115.160, 105.700], ["M9", 115.160, 107.700], ["M9", 115.160, 109.700], ["M9", 115.160, 111.700], ["M9", 115.160, 113.700], ["M9", 115.160, 115.700], ["M9", 115.160, 117.700], ["M9", 115.160, 203.700], ["M9", 115.160, 205.700], ["M9", 115.160, 207.700], ["M9", 115.160, 209.700], ["M9", 115.160, 211.700], ["M9", 115.160, 213.700], ["M9", 115.160, 215.700], ["M9", 115.160, 217.700], ["M9", 121.160, 6.210], ["M9", 121.160, 7.700], ["M9", 121.160, 9.700], ["M9", 121.160, 11.700], ["M9", 121.160, 13.700], ["M9", 121.160, 15.700], ["M9", 121.160, 17.700], ["M9", 121.160, 103.700], ["M9", 121.160, 105.700], ["M9", 121.160, 107.700], ["M9", 121.160, 109.700], ["M9", 121.160, 111.700], ["M9", 121.160, 113.700], ["M9", 121.160, 115.700], ["M9", 121.160, 117.700], ["M9", 121.160, 203.700], ["M9", 121.160, 205.700], ["M9", 121.160, 207.700], ["M9", 121.160, 209.700], ["M9", 121.160, 211.700], ["M9", 121.160, 213.700], ["M9", 121.160, 215.700], ["M9", 121.160, 217.700], ["M9", 163.160, 53.700], ["M9", 163.160, 55.700], ["M9", 163.160, 57.700], ["M9", 163.160, 59.700], ["M9", 163.160, 61.700], ["M9", 163.160, 63.700], ["M9", 163.160, 65.700], ["M9", 163.160, 67.700], ["M9", 163.160, 153.700], ["M9", 163.160, 155.700], ["M9", 163.160, 157.700], ["M9", 163.160, 159.700], ["M9", 163.160, 161.700], ["M9", 163.160, 163.700], ["M9", 163.160, 165.700], ["M9", 163.160, 167.700], ["M9", 169.160, 53.700], ["M9", 169.160, 55.700], ["M9", 169.160, 57.700], ["M9", 169.160, 59.700], ["M9", 169.160, 61.700], ["M9", 169.160, 63.700], ["M9", 169.160, 65.700], ["M9", 169.160, 67.700], ["M9", 169.160, 153.700], ["M9", 169.160, 155.700], ["M9", 169.160, 157.700], ["M9", 169.160, 159.700], ["M9", 169.160, 161.700], ["M9", 169.160, 163.700], ["M9", 169.160, 165.700], ["M9", 169.160, 167.700], ["M9", 211.160, 6.210], ["M9", 211.160, 7.700], ["M9", 211.160, 9.700], ["M9", 211.160, 11.700], ["M9", 211.160, 13.700], ["M9", 211.160, 15.700], ["M9", 211.160, 17.700], ["M9", 211.160, 103.700], ["M9", 211.160, 105.700], ["M9", 211.160, 107.700], ["M9", 211.160, 109.700], ["M9", 211.160, 111.700], ["M9", 211.160, 113.700], ["M9", 211.160, 115.700], ["M9", 211.160, 117.700], ["M9", 211.160, 203.700], ["M9", 211.160, 205.700], ["M9", 211.160, 207.700], ["M9", 211.160, 209.700], ["M9", 211.160, 211.700], ["M9", 211.160, 213.700], ["M9", 211.160, 215.700], ["M9", 211.160, 217.700], ["M9", 217.160, 6.210], ["M9", 217.160, 7.700], ["M9", 217.160, 9.700], ["M9", 217.160, 11.700], ["M9", 217.160, 13.700], ["M9", 217.160, 15.700], ["M9", 217.160, 17.700], ["M9", 217.160, 103.700], ["M9", 217.160, 105.700], ["M9", 217.160, 107.700], ["M9", 217.160, 109.700], ["M9", 217.160, 111.700], ["M9", 217.160, 113.700], ["M9", 217.160, 115.700], ["M9", 217.160, 117.700], ["M9", 217.160, 203.700], ["M9", 217.160, 205.700], ["M9", 217.160, 207.700], ["M9", 217.160, 209.700], ["M9", 217.160, 211.700], ["M9", 217.160, 213.700], ["M9", 217.160, 215.700], ["M9", 217.160, 217.700], ["M9", 259.160, 53.700], ["M9", 259.160, 55.700], ["M9", 259.160, 57.700], ["M9", 259.160, 59.700], ["M9", 259.160, 61.700], ["M9", 259.160, 63.700], ["M9", 259.160, 65.700], ["M9", 259.160, 67.700], ["M9", 259.160, 153.700], ["M9", 259.160, 155.700], ["M9", 259.160, 157.700], ["M9", 259.160, 159.700], ["M9", 259.160, 161.700], ["M9", 259.160, 163.700], ["M9", 259.160, 165.700], ["M9", 259.160, 167.700], ["M9", 265.160, 53.700], ["M9", 265.160, 55.700], ["M9", 265.160, 57.700], ["M9", 265.160, 59.700], ["M9", 265.160, 61.700], ["M9", 265.160, 63.700], ["M9", 265.160, 65.700], ["M9", 265.160, 67.700], ["M9", 265.160, 153.700], ["M9", 265.160, 155.700], ["M9", 265.160, 157.700], ["M9", 265.160, 159.700], ["M9", 265.160, 161.700], ["M9", 265.160, 163.700], ["M9", 265.160, 165.700], ["M9", 265.160, 167.700], ["M9", 271.160, 53.700], ["M9", 271.160, 55.700], ["M9", 271.160, 57.700], ["M9", 271.160, 59.700], ["M9", 271.160, 61.700], ["M9", 271.160, 63.700], ["M9", 271.160, 65.700], ["M9", 271.160, 67.700], ["M9", 271.160, 153.700], ["M9", 271.160, 155.700], ["M9", 271.160, 157.700], ["M9", 271.160, 159.700], ["M9", 271.160, 161.700], ["M9", 271.160, 163.700], ["M9", 271.160, 165.700], ["M9", 271.160, 167.700], ["M9", 313.160, 6.210], ["M9", 313.160, 7.700], ["M9", 313.160, 9.700], ["M9", 313.160, 11.700], ["M9", 313.160, 13.700], ["M9", 313.160, 15.700], ["M9", 313.160, 17.700], ["M9", 313.160, 103.700], ["M9", 313.160, 105.700], ["M9", 313.160, 107.700], ["M9", 313.160, 109.700], ["M9", 313.160, 111.700], ["M9", 313.160, 113.700], ["M9", 313.160, 115.700], ["M9", 313.160, 117.700], ["M9", 313.160, 203.700], ["M9", 313.160, 205.700], ["M9", 313.160, 207.700], ["M9", 313.160, 209.700], ["M9", 313.160, 211.700], ["M9", 313.160, 213.700], ["M9", 313.160, 215.700], ["M9", 313.160, 217.700], ["M9", 319.160, 6.210], ["M9", 319.160, 7.700], ["M9", 319.160, 9.700], ["M9", 319.160, 11.700], ["M9", 319.160, 13.700], ["M9", 319.160, 15.700], ["M9", 319.160, 17.700], ["M9", 319.160, 103.700], ["M9", 319.160, 105.700], ["M9", 319.160, 107.700], ["M9", 319.160, 109.700], ["M9", 319.160, 111.700], ["M9", 319.160, 113.700], ["M9", 319.160, 115.700], ["M9", 319.160, 117.700], ["M9", 319.160, 203.700], ["M9", 319.160, 205.700], ["M9", 319.160, 207.700], ["M9", 319.160, 209.700], ["M9", 319.160, 211.700], ["M9", 319.160, 213.700], ["M9", 319.160, 215.700], ["M9", 319.160, 217.700]]
sources.VSS = [["M9", 10.160, 53.700], ["M9", 10.160, 55.700], ["M9", 10.160, 57.700], ["M9", 10.160, 59.700], ["M9", 10.160, 61.700], ["M9", 10.160, 63.700], ["M9", 10.160, 65.700], ["M9", 10.160, 67.700], ["M9", 10.160, 153.700], ["M9", 10.160, 155.700], ["M9", 10.160, 157.700], ["M9", 10.160, 159.700], ["M9", 10.160, 161.700], ["M9", 10.160, 163.700], ["M9", 10.160, 165.700], ["M9", 10.160, 167.700], ["M9", 16.160, 53.700], ["M9", 16.160, 55.700], ["M9", 16.160, 57.700], ["M9", 16.160, 59.700], ["M9", 16.160, 61.700], ["M9", 16.160, 63.700], ["M9", 16.160, 65.700], ["M9", 16.160, 67.700], ["M9", 16.160, 153.700], ["M9", 16.160, 155.700], ["M9", 16.160, 157.700], ["M9", 16.160, 159.700], ["M9", 16.160, 161.700], ["M9", 16.160, 163.700], ["M9", 16.160, 165.700], ["M9", 16.160, 167.700], ["M9", 22.160, 53.700], ["M9", 22.160, 55.700], ["M9", 22.160, 57.700], ["M9", 22.160, 59.700], ["M9", 22.160, 61.700], ["M9", 22.160, 63.700], ["M9", 22.160, 65.700], ["M9", 22.160, 67.700], ["M9", 22.160, 153.700], ["M9", 22.160, 155.700], ["M9", 22.160, 157.700], ["M9", 22.160, 159.700], ["M9", 22.160, 161.700], ["M9", 22.160, 163.700], ["M9", 22.160, 165.700], ["M9", 22.160, 167.700], ["M9", 64.160, 3.700], ["M9", 64.160, 5.700], ["M9", 64.160, 7.700], ["M9", 64.160, 9.700], ["M9", 64.160, 11.700], ["M9", 64.160, 13.700], ["M9", 64.160, 15.700], ["M9", 64.160, 17.700], ["M9", 64.160, 103.700], ["M9", 64.160, 105.700], ["M9", 64.160, 107.700], ["M9", 64.160, 109.700], ["M9", 64.160, 111.700], ["M9", 64.160, 113.700], ["M9", 64.160, 115.700], ["M9", 64.160, 117.700], ["M9", 64.160, 203.700], ["M9", 64.160, 205.700], ["M9", 64.160, 207.700], ["M9", 64.160, 209.700], ["M9", 64.160, 211.700], ["M9", 64.160, 213.700], ["M9", 64.160, 215.110], ["M9", 70.160, 3.700], ["M9", 70.160, 5.700], ["M9", 70.160, 7.700], ["M9", 70.160, 9.700], ["M9", 70.160, 11.700], ["M9", 70.160, 13.700], ["M9", 70.160, 15.700], ["M9", 70.160, 17.700], ["M9", 70.160, 103.700], ["M9", 70.160, 105.700], ["M9", 70.160, 107.700], ["M9", 70.160, 109.700], ["M9", 70.160, 111.700], ["M9", 70.160, 113.700], ["M9", 70.160, 115.700], ["M9", 70.160, 117.700], ["M9", 70.160, 203.700], ["M9", 70.160, 205.700], ["M9", 70.160, 207.700], ["M9", 70.160, 209.700], ["M9", 70.160, 211.700], ["M9", 70.160, 213.700], ["M9", 70.160, 215.110], ["M9", 112.160, 53.700], ["M9", 112.160, 55.700], ["M9", 112.160, 57.700], ["M9", 112.160, 59.700], ["M9", 112.160, 61.700], ["M9", 112.160, 63.700], ["M9", 112.160, 65.700], ["M9", 112.160, 67.700], ["M9", 112.160, 153.700], ["M9", 112.160, 155.700], ["M9", 112.160, 157.700], ["M9", 112.160, 159.700], ["M9", 112.160, 161.700], ["M9", 112.160, 163.700], ["M9", 112.160, 165.700], ["M9", 112.160, 167.700], ["M9", 118.160, 53.700], ["M9", 118.160, 55.700], ["M9", 118.160, 57.700], ["M9", 118.160, 59.700], ["M9", 118.160, 61.700], ["M9", 118.160, 63.700], ["M9", 118.160, 65.700], ["M9", 118.160, 67.700], ["M9", 118.160, 153.700], ["M9", 118.160, 155.700], ["M9", 118.160, 157.700], ["M9", 118.160, 159.700], ["M9", 118.160, 161.700], ["M9", 118.160, 163.700], ["M9", 118.160, 165.700], ["M9", 118.160, 167.700], ["M9", 160.160, 3.700], ["M9", 160.160, 5.700], ["M9", 160.160, 7.700], ["M9", 160.160, 9.700], ["M9", 160.160, 11.700], ["M9", 160.160, 13.700], ["M9", 160.160, 15.700], ["M9", 160.160, 17.700], ["M9", 160.160, 103.700], ["M9", 160.160, 105.700], ["M9", 160.160, 107.700], ["M9", 160.160, 109.700], ["M9", 160.160, 111.700], ["M9", 160.160, 113.700], ["M9", 160.160, 115.700], ["M9", 160.160, 117.700], ["M9", 160.160, 203.700], ["M9", 160.160, 205.700], ["M9", 160.160, 207.700], ["M9", 160.160, 209.700], ["M9", 160.160, 211.700], ["M9", 160.160, 213.700], ["M9", 160.160, 215.110], ["M9", 166.160, 3.700], ["M9", 166.160, 5.700], ["M9", 166.160, 7.700], ["M9", 166.160, 9.700], ["M9", 166.160, 11.700], ["M9", 166.160, 13.700], ["M9", 166.160, 15.700], ["M9", 166.160, 17.700], ["M9", 166.160, 103.700], ["M9", 166.160, 105.700], ["M9", 166.160, 107.700], ["M9", 166.160, 109.700], ["M9", 166.160, 111.700], ["M9", 166.160, 113.700], ["M9", 166.160, 115.700], ["M9", 166.160, 117.700], ["M9", 166.160, 203.700], ["M9", 166.160, 205.700], ["M9", 166.160, 207.700], ["M9", 166.160, 209.700], ["M9", 166.160, 211.700], ["M9", 166.160, 213.700], ["M9", 166.160, 215.110], ["M9", 172.160, 3.700], ["M9", 172.160, 5.700], ["M9", 172.160, 7.700], ["M9", 172.160, 9.700], ["M9", 172.160, 11.700], ["M9", 172.160, 13.700], ["M9", 172.160, 15.700], ["M9", 172.160, 17.700], ["M9", 172.160, 103.700], ["M9", 172.160, 105.700], ["M9", 172.160, 107.700], ["M9", 172.160, 109.700], ["M9", 172.160, 111.700], ["M9", 172.160, 113.700], ["M9", 172.160, 115.700], ["M9", 172.160, 117.700], ["M9", 172.160, 203.700], ["M9", 172.160, 205.700], ["M9", 172.160, 207.700], ["M9", 172.160, 209.700], ["M9", 172.160, 211.700], ["M9", 172.160, 213.700], ["M9", 172.160, 215.110], ["M9", 214.160, 53.700], ["M9", 214.160, 55.700], ["M9", 214.160, 57.700], ["M9", 214.160, 59.700], ["M9", 214.160, 61.700], ["M9", 214.160, 63.700], ["M9", 214.160, 65.700], ["M9", 214.160, 67.700], ["M9", 214.160, 153.700], ["M9", 214.160, 155.700], ["M9", 214.160, 157.700], ["M9", 214.160, 159.700], ["M9", 214.160, 161.700], ["M9", 214.160, 163.700], ["M9", 214.160, 165.700], ["M9", 214.160, 167.700], ["M9", 220.160, 53.700], ["M9", 220.160, 55.700], ["M9", 220.160, 57.700], ["M9", 220.160, 59.700], ["M9", 220.160, 61.700], ["M9", 220.160, 63.700], ["M9", 220.160, 65.700], ["M9", 220.160, 67.700], ["M9", 220.160, 153.700], ["M9", 220.160, 155.700], ["M9", 220.160, 157.700], ["M9", 220.160, 159.700], ["M9", 220.160, 161.700], ["M9", 220.160, 163.700], ["M9", 220.160, 165.700], ["M9", 220.160, 167.700], ["M9", 262.160, 3.700], ["M9", 262.160, 5.700], ["M9", 262.160, 7.700], ["M9", 262.160, 9.700], ["M9", 262.160, 11.700], ["M9", 262.160, 13.700], ["M9", 262.160, 15.700], ["M9", 262.160, 17.700], ["M9", 262.160, 103.700], ["M9", 262.160, 105.700], ["M9", 262.160, 107.700], ["M9", 262.160, 109.700], ["M9", 262.160, 111.700], ["M9", 262.160, 113.700], ["M9", 262.160, 115.700], ["M9", 262.160, 117.700], ["M9", 262.160, 203.700], ["M9", 262.160, 205.700], ["M9", 262.160, 207.700], ["M9", 262.160, 209.700], ["M9", 262.160, 211.700], ["M9", 262.160, 213.700], ["M9", 262.160, 215.110], ["M9", 268.160, 3.700], ["M9", 268.160, 5.700], ["M9", 268.160, 7.700], ["M9", 268.160, 9.700], ["M9", 268.160, 11.700], ["M9", 268.160, 13.700], ["M9", 268.160, 15.700], ["M9", 268.160, 17.700], ["M9", 268.160, 103.700], ["M9", 268.160, 105.700], ["M9", 268.160, 107.700], ["M9", 268.160, 109.700], ["M9", 268.160, 111.700], ["M9", 268.160, 113.700], ["M9", 268.160, 115.700], ["M9", 268.160, 117.700], ["M9", 268.160, 203.700], ["M9", 268.160, 205.700], ["M9", 268.160, 207.700], ["M9", 268.160, 209.700], ["M9", 268.160, 211.700], ["M9", 268.160, 213.700], ["M9", 268.160, 215.110], ["M9", 310.160, 53.700], ["M9", 310.160, 55.700], ["M9", 310.160, 57.700], ["M9", 310.160, 59.700], ["M9", 310.160, 61.700], ["M9", 310.160, 63.700], ["M9", 310.160, 65.700], ["M9", 310.160, 67.700], ["M9", 310.160, 153.700], ["M9", 310.160, 155.700], ["M9", 310.160, 157.700], ["M9", 310.160, 159.700], ["M9", 310.160, 161.700], ["M9", 310.160, 163.700], ["M9", 310.160, 165.700], ["M9", 310.160, 167.700], ["M9", 316.160, 53.700], ["M9", 316.160, 55.700], ["M9", 316.160, 57.700], ["M9", 316.160, 59.700], ["M9", 316.160, 61.700], ["M9", 316.160, 63.700], ["M9", 316.160, 65.700], ["M9", 316.160, 67.700], ["M9", 316.160, 153.700], ["M9", 316.160, 155.700], ["M9", 316.160, 157.700], ["M9", 316.160, 159.700], ["M9", 316.160, 161.700], ["M9", 316.160, 163.700], ["M9", 316.160, 165.700], ["M9", 316.160, 167.700], ["M9", 322.160, 53.700], ["M9", 322.160, 55.700], ["M9", 322.160, 57.700], ["M9", 322.160, 59.700], ["M9", 322.160, 61.700], ["M9", 322.160, 63.700], ["M9", 322.160, 65.700], ["M9", 322.160, 67.700], ["M9", 322.160, 153.700], ["M9", 322.160, 155.700], ["M9", 322.160, 157.700], ["M9", 322.160, 159.700], ["M9", 322.160, 161.700], ["M9", 322.160, 163.700], ["M9", 322.160, 165.700], ["M9", 322.160, 167.700]]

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
