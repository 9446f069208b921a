source [file join [file dirname [info script]] setup.tcl]
set out [stage_dir cts]
set block [ord::get_db_block]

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
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -sink_clustering_enable -repair_clock_nets

# Each SRAM clock pin goes on the output of the nearest leaf buffer below its old net, so that it
# sees the flops' latency and its load stays off the clock gate.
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
                lappend next [[$inst findITerm Y] getNet]
                incr buffers
            }
            if {!$buffers} { lappend leaves $current }
        }
        set frontier $next
    }
    return $leaves
}
foreach pair $sram_clocks {
    lassign $pair iterm net
    lassign [[$iterm getInst] getLocation] x y
    set best $net
    set best_distance 1e30
    foreach leaf [leaf_nets $net] {
        foreach driver [$leaf getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [[$driver getInst] getLocation] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$distance < $best_distance} { set best $leaf; set best_distance $distance }
        }
    }
    $iterm connect $best
}

# TIMING BEHIND THE TREE
# The port budgets follow the tree's mean arrival, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1

write_db $out/$design.odb
write_def $out/$design.def
