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
# the placed DEF of run flow-4; the outline and grid are those of every run since flow-3.
[power]
sources.VDD = [["M9", 29.160, 26.460], ["M9", 29.160, 32.460], ["M9", 29.160, 38.460], ["M9", 29.160, 126.460], ["M9", 29.160, 132.460], ["M9", 29.160, 138.460], ["M9", 39.160, 26.460], ["M9", 39.160, 32.460], ["M9", 39.160, 38.460], ["M9", 39.160, 126.460], ["M9", 39.160, 132.460], ["M9", 39.160, 138.460], ["M9", 79.160, 76.460], ["M9", 79.160, 82.460], ["M9", 79.160, 88.460], ["M9", 79.160, 176.460], ["M9", 79.160, 182.460], ["M9", 79.160, 188.460], ["M9", 89.160, 76.460], ["M9", 89.160, 82.460], ["M9", 89.160, 88.460], ["M9", 89.160, 176.460], ["M9", 89.160, 182.460], ["M9", 89.160, 188.460], ["M9", 129.160, 26.460], ["M9", 129.160, 32.460], ["M9", 129.160, 38.460], ["M9", 129.160, 126.460], ["M9", 129.160, 132.460], ["M9", 129.160, 138.460], ["M9", 139.160, 26.460], ["M9", 139.160, 32.460], ["M9", 139.160, 38.460], ["M9", 139.160, 126.460], ["M9", 139.160, 132.460], ["M9", 139.160, 138.460], ["M9", 179.160, 76.460], ["M9", 179.160, 82.460], ["M9", 179.160, 88.460], ["M9", 179.160, 176.460], ["M9", 179.160, 182.460], ["M9", 179.160, 188.460], ["M9", 189.160, 76.460], ["M9", 189.160, 82.460], ["M9", 189.160, 88.460], ["M9", 189.160, 176.460], ["M9", 189.160, 182.460], ["M9", 189.160, 188.460], ["M9", 229.160, 26.460], ["M9", 229.160, 32.460], ["M9", 229.160, 38.460], ["M9", 229.160, 126.460], ["M9", 229.160, 132.460], ["M9", 229.160, 138.460], ["M9", 239.160, 26.460], ["M9", 239.160, 32.460], ["M9", 239.160, 38.460], ["M9", 239.160, 126.460], ["M9", 239.160, 132.460], ["M9", 239.160, 138.460], ["M9", 279.160, 76.460], ["M9", 279.160, 82.460], ["M9", 279.160, 88.460], ["M9", 279.160, 176.460], ["M9", 279.160, 182.460], ["M9", 279.160, 188.460], ["M9", 289.160, 76.460], ["M9", 289.160, 82.460], ["M9", 289.160, 88.460], ["M9", 289.160, 176.460], ["M9", 289.160, 182.460], ["M9", 289.160, 188.460]]
sources.VSS = [["M9", 34.160, 76.460], ["M9", 34.160, 82.460], ["M9", 34.160, 88.460], ["M9", 34.160, 176.460], ["M9", 34.160, 182.460], ["M9", 34.160, 188.460], ["M9", 84.160, 26.460], ["M9", 84.160, 32.460], ["M9", 84.160, 38.460], ["M9", 84.160, 126.460], ["M9", 84.160, 132.460], ["M9", 84.160, 138.460], ["M9", 134.160, 76.460], ["M9", 134.160, 82.460], ["M9", 134.160, 88.460], ["M9", 134.160, 176.460], ["M9", 134.160, 182.460], ["M9", 134.160, 188.460], ["M9", 184.160, 26.460], ["M9", 184.160, 32.460], ["M9", 184.160, 38.460], ["M9", 184.160, 126.460], ["M9", 184.160, 132.460], ["M9", 184.160, 138.460], ["M9", 234.160, 76.460], ["M9", 234.160, 82.460], ["M9", 234.160, 88.460], ["M9", 234.160, 176.460], ["M9", 234.160, 182.460], ["M9", 234.160, 188.460], ["M9", 284.160, 26.460], ["M9", 284.160, 32.460], ["M9", 284.160, 38.460], ["M9", 284.160, 126.460], ["M9", 284.160, 132.460], ["M9", 284.160, 138.460]]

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
from = ["u_ring_bridge.held_write_data"]
to = ["scan_out"]
reason = "scan chain 15 ends on ring_clk flops; scan_out carries the last of them and is read only by the tester in shift mode"
