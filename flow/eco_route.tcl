set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set out [stage_dir eco_route]

# REROUTE
# Only the nets that the ECO took the wires off are routed again, with the violations left by
# the first route.
set options [expr {[info exists ::env(FLOW_ECO_ROUTE_OPTIONS)] ? $::env(FLOW_ECO_ROUTE_OPTIONS) : ""}]
set started [clock seconds]
# Signal wires start at M2 and reach the M1 pins by vias, because the deck's V0.M1.AUX.3
# markers of an earlier layout all lay under the router's M1 wires at a cell's pin.
detailed_route -output_drc $out/drc.rpt -verbose 1 -bottom_routing_layer M2 -top_routing_layer M7 {*}$options
set violations [detailed_route_num_drvs]
set unrouted [unrouted_nets $out/unrouted_nets.txt]
puts "Route: $violations violations, $unrouted unrouted nets after [expr {[clock seconds] - $started}] s"
write_checks $out/checks.txt [list "route_violations $violations" "unrouted_nets $unrouted"]

write_db $out/$design.odb
write_def $out/$design.def
