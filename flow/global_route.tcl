source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set out [stage_dir grt]
set ::clock_tree_built 1
read_mode_constraints

# ROUTING RESOURCES
# A quarter of each layer is held back for what the global router cannot see (pin access, vias
# and the grid's straps), as in the platform's own setting.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7

# Total overflow from the router's last congestion table, or unknown if it printed none.
proc overflow_of {text} {
    set total unknown
    foreach line [split $text "\n"] {
        regexp {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total
    }
    return $total
}

# FIRST ROUTE
# Overflow is allowed here so that the stage ends with its report; detailed routing refuses
# to start on a route that still overflows.
utl::teeStringBegin
global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
puts "Overflow at the first route: [overflow_of [utl::teeStringEnd]]"
estimate_parasitics -global_routing
report_scenes routed

# REPAIR ON THE ROUTES
global_route -start_incremental
repair_design {*}[tool_options CASE]
repair_timing -setup {*}[tool_options REPAIR]
# Hold is aimed 10 ps past zero: sign-off's own extraction read shift paths up to 6 ps worse
# than this stage's estimate (run timing-1).
unset_dont_use {HB1xp67_ASAP7* HB2xp67_ASAP7*}
repair_timing -hold -hold_margin 10 {*}[tool_options REPAIR]
set_dont_use {HB1xp67_ASAP7* HB2xp67_ASAP7*}
detailed_placement
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $out/congestion.rpt -verbose
puts "Overflow after repair: [overflow_of [utl::teeStringEnd]]"
check_placement
estimate_parasitics -global_routing

# REPORTS
report_design_area
report_scenes repaired
report_clock_tree
report_checks -path_delay max -scenes ss_func -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 > $out/worst_paths.txt
report_checks -path_delay min -scenes {ff_func ff_shift} -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 > $out/worst_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/design_rules.txt

write_guides $out/$design.guide
write_db $out/$design.odb
write_def $out/$design.def
