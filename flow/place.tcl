source [file join [file dirname [info script]] setup.tcl]
set out [stage_dir place]
set block [ord::get_db_block]

# TIE CELLS
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    if {[regexp {^TIE(HI|LO)x1_} $master -> kind]} {
        repair_tie_fanout -separation 1 $master/[expr {$kind eq "HI" ? "H" : "L"}]
    }
}

# PORT BUFFERS
# Every port reaches the logic through a buffer of its own. Ports under case analysis are left
# out here and get theirs from the design-rule repair below.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.62

# DESIGN RULES
# scan_en is held by case analysis in both modes, but its net still needs a buffer tree; the
# repair takes such nets only when told to.
estimate_parasitics -placement
repair_design {*}[tool_options CASE]

# TIMING
repair_timing -setup

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 > $out/worst_paths.txt
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -format end -digits 1 > $out/endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/design_rules.txt

# CRC LOOPS
# The guard and digest registers feed themselves every cycle; each instance's worst own path is reported.
set loops [open $out/loops.txt w]
set registers [lmap cell [all_registers -cells] { list [string map {\\ ""} [get_full_name $cell]] $cell }]
foreach line [split [read [open $::env(FLOW_MODULES)]] "\n"] {
    lassign [split $line "\t"] path module
    if {$module ni {guard_crc digest_crc}} continue
    set own [lmap entry $registers { expr {[string first "$path." [lindex $entry 0]] == 0 ? [lindex $entry 1] : [continue]} }]
    if {![llength $own]} { puts $loops "$module $path no registers"; continue }
    set ends [find_timing_paths -from $own -to $own -path_delay max -group_path_count 1]
    set slack [expr {[llength $ends] ? [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]] : "none"}]
    puts $loops "$module $path registers [llength $own] worst_slack_ps $slack"
}
close $loops
puts [read [open $out/loops.txt]]

write_db $out/$design.odb
write_def $out/$design.def
