set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] design_rules.tcl]
set out [stage_dir eco]
set block [ord::get_db_block]
read_mode_constraints

# Extraction refuses opens and shorts, unless the make include keeps them because signoff/pending
# lists routing faults.
proc extract_and_read {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules {*}[tool_options EXTRACT]
    write_spef $spef
    foreach scene [sta::scenes] { read_spef -corner [$scene name] $spef }
}

# Master, place and nets of each instance, to find what the repair touched.
proc instance_signatures {} {
    set signatures {}
    foreach inst [$::block getInsts] {
        set signature [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend signature [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set signatures [$inst getName] $signature
    }
    return $signatures
}

# TIMING OF THE ROUTED DESIGN
extract_and_read $out/routed.spef
report_scenes routed

# ECO
# Hold is mended in full, setup only by sizing, so that the wiring of most nets stays.
set before [instance_signatures]
global_route -start_incremental

# PORT BUFFERS
# A repair before the ECO can take an input's buffer away (desc_valid in flow-9, where an
# AND gate took the port directly); every input that meets logic gets a buffer back.
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {$bare} {
        puts "ECO: buffer on input [$bterm getName]"
        insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer -net_name port_net
    }
}

repair_design {*}[tool_options CASE]
# Setup is sized 5 ps past zero: sign-off's extraction has read the worst path between 0.7 ps
# (flow-11) and 7.8 ps (flow-12) better than this stage, and flow-13 ended at -0.4 ps here.
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -max_passes 3 {*}[tool_options REPAIR]
# Hold is aimed 10 ps past zero: sign-off's own extraction read shift paths up to 6 ps worse
# than this stage's estimate (run timing-1).
# The delay cells stay barred here: in flow-21 this pass turned port buffers on descriptor
# inputs into HB2xp67 (90 ps at SS) and left setup 1.1 ps short after the reroute.
repair_timing -hold -hold_margin 10 {*}[tool_options REPAIR]
# A hold buffer on a net into an SRAM's wide mask pins can break the slew limit (575 ps in
# flow-6), so the design rules are repaired again. A second hold pass is left out: in flow-7
# it found no violation and still added 3,983 buffers for the margin. Slew is held 20% under
# its limit here, since sign-off's extraction read 391 ps on a flow-9 enable net that this
# stage's estimate kept under 320. The scan enable tree is repaired with the rest (design_rules.tcl).
free_scan_enable
report_enable_slews before
repair_design -slew_margin 20 {*}[tool_options CASE]
report_enable_slews after
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/design_rules.txt
hold_scan_enable
detailed_placement
set after [instance_signatures]

# Each net on a changed, new or removed instance loses its wiring and is routed again.
set touched {}
dict for {name signature} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $signature} continue
    foreach net [lrange $signature 4 end] { if {$net ne ""} { dict set touched $net 1 } }
}
dict for {name signature} $before {
    if {[dict exists $after $name]} continue
    foreach net [lrange $signature 4 end] { if {$net ne ""} { dict set touched $net 1 } }
}
set unwired 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr unwired }
}
set changed [expr {[llength [dict keys $after]] - [llength [dict keys $before]]}]
puts "ECO: [dict size $touched] nets touched, $unwired wires taken out, $changed more instances"
global_route -end_incremental

# The reroute runs in a session of its own, without the timing scenes, to keep the memory down.
write_db $out/$design.odb
write_def $out/$design.def
