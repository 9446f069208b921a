# CLOCKS
# Both clocks come from one tester source in phase during shift, so paths between them are timed.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set here [file dirname [info script]]
source [file join $here environment.tcl]
source [file join $here ports.tcl]

# TEST MODE ON
# Shift mode: every flop takes its scan input and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# SCAN PORTS
# The tester drives and strobes the chains at 10 ns; 2 ns on each side leaves 6 ns for the wires
# between the north edge and the chain ends.
set_input_delay {*}$core -max 2000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set core_scan_outputs {}
foreach port $scan_outputs {
    if {[get_full_name $port] ne "scan_out\[15\]"} { lappend core_scan_outputs $port }
}
set_output_delay {*}$core -max 2000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
# Chain 15 ends on ring_clk flops, and the tester strobes scan_out[15] with the ring-side tail, so
# that output is timed on ring_clk, where its hold is checked.
set_output_delay {*}$ring -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# FUNCTIONAL PORTS
# The tester holds or strobes these on the same 10 ns cycle, with the scan ports' budget.
set_input_delay {*}$core -max 2000 [concat $stream_inputs $fabric_inputs]
set_input_delay {*}$core -min 0 [concat $stream_inputs $fabric_inputs]
set_output_delay {*}$core -max 2000 [concat $stream_outputs $fabric_outputs]
set_output_delay {*}$core -min 0 [concat $stream_outputs $fabric_outputs]
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# RESETS
# rst_n and ring_rst_n still end only at two-stage synchronizers; one tester period bounds them.
set_max_delay -ignore_clock_latency -from $reset_inputs 10000
# Asynchronous reset inputs have no hold relation to any clock.
set_false_path -hold -from $reset_inputs

# CROSSINGS
# In shift every flop takes its scan input, and the ring_clk flops sit at the tail of the last
# chain, so no shift path runs from a ring_clk register into a clk register, and the chain's
# output is timed on ring_clk above. The ring-to-core paths that remain are the bridge's
# functional inputs, which shift never selects. They are bounded by one tester period like the
# resets, and their hold against a tree about 500 ps deeper on clk is not checked, since it
# would only add delay to the bridge.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 10000
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
