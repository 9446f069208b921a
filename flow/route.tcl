set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set out [stage_dir route]

# DETAILED ROUTE
# The make include may bound the route's time, so that a netlist too large to route in it still
# ends with a database and a count of what is left.
set options [expr {[info exists ::env(FLOW_ROUTE_OPTIONS)] ? $::env(FLOW_ROUTE_OPTIONS) : ""}]
set started [clock seconds]
# Signal wires start at M2 and reach the M1 pins by vias, because the deck's V0.M1.AUX.3
# markers of an earlier layout all lay under the router's M1 wires at a cell's pin.
detailed_route -output_drc $out/drc.rpt -verbose 1 -bottom_routing_layer M2 -top_routing_layer M7 {*}$options
set violations 0
if {[file exists $out/drc.rpt]} {
    set violations [llength [regexp -all -inline -line {^\s*violation type:} [read [open $out/drc.rpt]]]]
}
puts "Route: $violations violations after [expr {[clock seconds] - $started}] s"


write_db $out/$design.odb
write_def $out/$design.def
