source [file join [file dirname [info script]] setup.tcl]
set out [stage_dir scan]
set block [ord::get_db_block]

source [file join [file dirname [info script]] scan_stitch.tcl]

# NEW CELLS AND SHIFT WIRES
# The lockup latches and scan_out buffers stand on top of flops until they are legalized.
estimate_parasitics -placement
repair_design {*}[tool_options CASE]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SCAN ENABLE TREE
set enable_buffers 0
set enable_fanout 0
set frontier [list [$block findNet scan_en]]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[string match {BUF*} [[$inst getMaster] getName]] || [string match {INV*} [[$inst getMaster] getName]]} {
                incr enable_buffers
                lappend next [[$inst findITerm Y] getNet]
            }
        }
        set enable_fanout [expr {max($enable_fanout, $loads)}]
    }
    set frontier $next
}
puts "Scan enable: $enable_buffers buffers, largest fanout $enable_fanout"
if {$enable_buffers == 0} { error "scan_en drives its loads without a buffer tree" }

report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/design_rules.txt

write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
