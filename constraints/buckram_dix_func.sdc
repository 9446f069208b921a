# CLOCKS
create_clock -name clk -period 740 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set here [file dirname [info script]]
source [file join $here environment.tcl]
source [file join $here ports.tcl]

# TEST MODE OFF
# Functional timing holds the chains' shift enable low, so every flop captures D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# STREAM
set_input_delay {*}$core -max 300 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 300 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# WRITE MASTERS AND DESCRIPTORS
set_input_delay {*}$core -max 370 $fabric_inputs
set_input_delay {*}$core -min 0 $fabric_inputs
set_output_delay {*}$core -max 370 $fabric_outputs
set_output_delay {*}$core -min 0 $fabric_outputs

# REGISTER RING
set_input_delay {*}$ring -max 4500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# SCAN PORTS
# The chains are idle here, but their ports keep the descriptors' budget so that none is left untimed.
set_input_delay {*}$core -max 370 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 370 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# RESETS
# rst_n and ring_rst_n are asynchronous and end only at two-stage synchronizers. One core period
# bounds the wire so that the release reaches every first stage in the same cycle, and hold does not apply.
set_max_delay -ignore_clock_latency -from $reset_inputs 740
# Asynchronous reset inputs have no hold relation to any clock.
set_false_path -hold -from $reset_inputs

# CROSSINGS
# ring_clk to clk: the ring half's toggles, its held data and the ring reset copy. The toggles pass
# sync_cell synchronizers and the data are sampled only after the synchronized toggle, so the data
# must settle within one core period of the toggle.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 740
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# clk to ring_clk: the core half's toggles, its held data and the core reset copy. The ring side
# samples the data at least two ring cycles after the toggle, so one core period is a safe bound
# that also keeps these wires short.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 740
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
