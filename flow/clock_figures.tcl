set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
read_mode_constraints

# Wires as far as the database has them: extracted once routed, from global routes or placement before.
if {[grt::have_detailed_routes]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}[tool_options EXTRACT]
    write_spef $::env(FLOW_BUILD)/clock_figures.spef
    foreach scene [sta::scenes] { read_spef -corner [$scene name] $::env(FLOW_BUILD)/clock_figures.spef }
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
report_scenes [file tail [file dirname $::env(FLOW_DB)]]
report_clock_tree
