set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] design_rules.tcl]
set out [stage_dir final]
read_mode_constraints

# TIMING OF THE ROUTED DESIGN
# Extraction refuses opens and shorts, unless the make include keeps them because signoff/pending
# lists routing faults.
set unrouted [unrouted_nets $out/unrouted_nets.txt]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}[tool_options EXTRACT]
write_spef $out/$design.spef
foreach scene [sta::scenes] { read_spef -corner [$scene name] $out/$design.spef }

report_design_area
report_scenes final
set checks [list "unrouted_nets $unrouted"]
foreach scene [sta::scenes] {
    lappend checks "setup_slack [$scene name] [worst_slack [$scene name] max 3]"
    lappend checks "hold_slack [$scene name] [worst_slack [$scene name] min 3]"
}
write_checks $out/checks.txt $checks
report_clock_tree
report_checks -path_delay max -scenes ss_func -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 > $out/worst_paths.txt
report_checks -path_delay min -scenes {ff_func ff_shift} -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 > $out/worst_hold.txt
free_scan_enable
report_enable_slews final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/design_rules.txt
hold_scan_enable

# FILL
# Each threshold flavour needs fillers of its own implant, so both are offered.
filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect
check_placement

write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells [get_lib_cells {*/FILLER* */DECAP*}] $out/$design.v
