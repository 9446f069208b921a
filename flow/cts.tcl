source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set out [stage_dir cts]
set block [ord::get_db_block]
set gates_before [llength [get_cells -filter "ref_name =~ ICG*"]]

# CLOCK WIRES
# The tree runs on M5 and above, whose resistance is well under the platform's clock estimate.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# flops; they are taken off their nets for the build and hung on the register tree after it.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        if {[$iterm getNet] eq "NULL"} continue
        lappend sram_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

# TREE
# SLVT buffers: with RVT ones the tree under an engine gate took twelve stages and 675 ps at SS,
# and 5% OCV on that much latency cost paths between branches about 60 ps (run flow-2).
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
    {*}[tool_options TREE]

# Each SRAM clock pin gets a buffer of its own beside the pin, fed from the net ahead of the leaf
# buffer nearest the pin. The SRAM then sees about the flops' latency, its load and wire stay off
# the leaf, and its 240 ps read stays clear of the extra stage that a leaf feed would add.
proc leaf_nets {net} {
    set leaves {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach current $frontier {
            set buffers 0
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} continue
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} continue
                # An SRAM's own buffer is no leaf for the next SRAM, or the buffers chain.
                if {[string match sram_clock_buffer_* [$inst getName]]} continue
                lappend next [[$inst findITerm Y] getNet]
                incr buffers
            }
            if {!$buffers} { lappend leaves $current }
        }
        set frontier $next
    }
    return $leaves
}
set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set sram_index 0
foreach pair $sram_clocks {
    lassign $pair iterm net
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best $net
    set best_distance 1e30
    foreach leaf [leaf_nets $net] {
        foreach driver [$leaf getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [[$driver getInst] getLocation] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$distance < $best_distance} { set best $leaf; set best_distance $distance; set best_driver $driver }
        }
    }
    if {$best ne $net} {
        set leaf_input [[$best_driver getInst] findITerm A]
        if {$leaf_input ne "NULL" && [$leaf_input getNet] ne "NULL"} { set best [$leaf_input getNet] }
    }
    set buffer [odb::dbInst_create $block $sram_buffer "sram_clock_buffer_$sram_index"]
    set pin_net [odb::dbNet_create $block "sram_clock_$sram_index"]
    $pin_net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $pin_net
    $iterm connect $pin_net
    $buffer setLocation [expr {$x - [$sram_buffer getWidth] - 2 * [$block getDbUnitsPerMicron]}] $y
    $buffer setPlacementStatus PLACED
    incr sram_index
}
puts "Clock SRAM pins: $sram_index, each behind a buffer of its own"

set gates_after [llength [get_cells -filter "ref_name =~ ICG*"]]
puts "Clock gates: $gates_before before the tree, $gates_after after it"
if {$gates_after != $gates_before} { error "the tree builder added or removed clock gates" }

# TIMING BEHIND THE TREE
# The port budgets follow the tree's mean arrival, so the constraints are read again now.
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
report_scenes tree

repair_design {*}[tool_options CASE]
repair_timing -setup {*}[tool_options REPAIR]
# The kit's two smallest delay cells are barred with the other weak cells, but they give
# hold repair more delay for their area than buffers, mostly on scan inputs: 1.3 points less of
# the core than with buffers alone (run hold-2). They serve hold repair only.
unset_dont_use {HB1xp67_ASAP7* HB2xp67_ASAP7*}
repair_timing -hold {*}[tool_options REPAIR]
set_dont_use {HB1xp67_ASAP7* HB2xp67_ASAP7*}
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
report_design_area
report_scenes repaired
report_clock_tree
report_checks -path_delay max -scenes ss_func -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 > $out/worst_paths.txt
report_checks -path_delay min -scenes {ff_func ff_shift} -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 > $out/worst_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/design_rules.txt

write_db $out/$design.odb
write_def $out/$design.def
