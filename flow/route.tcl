set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set out [stage_dir route]

# DETAILED ROUTE
# The make include may bound the route's time, so that a netlist too large to route in it still
# ends with a database and a count of what is left.
set options [expr {[info exists ::env(FLOW_ROUTE_OPTIONS)] ? $::env(FLOW_ROUTE_OPTIONS) : ""}]
set started [clock seconds]
detailed_route -output_drc $out/drc.rpt -verbose 1 {*}$options
set violations 0
if {[file exists $out/drc.rpt]} {
    set violations [llength [regexp -all -inline -line {^\s*violation type:} [read [open $out/drc.rpt]]]]
}
puts "Route: $violations violations after [expr {[clock seconds] - $started}] s"


write_db $out/$design.odb
write_def $out/$design.def
