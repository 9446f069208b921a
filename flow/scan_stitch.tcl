# SCAN CHAINS
# Run after global placement. The scan flops are cut into 16 chains of equal length (within one
# flop), each a serpentine through one vertical strip of the core, so that shift wires stay short.
# The ring_clk flops form the tail of the last chain behind a DLLx1 lockup latch on the core clock,
# and no chain ends on the first stage of a sync_cell synchronizer.
set chains 16
set block [ord::get_db_block]
set db [ord::get_db]

# Clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# First stages of the synchronizers, from the module map of synthesis.
set first_stages {}
foreach line [split [read [open $::env(FLOW_MODULES)]] "\n"] {
    lassign [split $line "\t"] path module
    if {$module eq "sync_cell"} { lappend first_stages "$path.stage1" }
}
proc first_stage {name} {
    foreach prefix $::first_stages { if {[string match "$prefix*" $name]} { return 1 } }
    return 0
}

# SCAN FLOPS BY DOMAIN
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    set entry [list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]]
    switch -- $source {
        clk { lappend core_flops $entry }
        ring_clk { lappend ring_flops $entry }
        default { error "scan flop [$inst getName] is clocked by no port ($source)" }
    }
}
set total [expr {[llength $core_flops] + [llength $ring_flops]}]
set shortest [expr {$total / $chains}]
set longer [expr {$total % $chains}]
if {[llength $ring_flops] >= $shortest} { error "[llength $ring_flops] ring flops do not fit in one chain of $shortest" }

# RING TAIL
# The last chain ends on one named ring_clk flop, so that the crossing entry for scan_out holds
# on every layout; the other ring flops go ahead of it by place.
set ring_tail {u_reset_control.u_ring_sync.stage2*}
proc ring_tail_order {flops} {
    set flops [lsort -real -index 2 $flops]
    set found [lsearch -exact [lmap entry $flops { string match $::ring_tail [[lindex $entry 0] getName] }] 1]
    if {$found < 0} { error "no ring_clk scan flop matches $::ring_tail" }
    return [concat [lreplace $flops $found $found] [list [lindex $flops $found]]]
}

# CHAIN ORDER
# Strips by x, then up and down by y in turn; the last chain ends with the ring flops.
set ordered [lsort -real -index 1 $core_flops]
set start 0
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$shortest + ($chain < $longer ? 1 : 0)}]
    if {$chain == $chains - 1} { set length [expr {$length - [llength $ring_flops]}] }
    set strip [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
    set strip [lsort -real -index 2 {*}[expr {$chain % 2 ? "-decreasing" : ""}] $strip]
    if {$chain == $chains - 1} { set strip [concat $strip [ring_tail_order $ring_flops]] }
    set members [lmap entry $strip { lindex $entry 0 }]
    # The nearest flop that is no first stage moves to the end; synchronizers often sit in pairs.
    set last [expr {[llength $members] - 1}]
    while {$last >= 0 && [first_stage [[lindex $members $last] getName]]} { incr last -1 }
    if {$last < 0} { error "chain $chain holds only synchronizer first stages" }
    if {$last != [llength $members] - 1} {
        set moved [lindex $members $last]
        set members [concat [lreplace $members $last $last] [list $moved]]
    }
    if {[first_stage [[lindex $members end] getName]]} {
        error "chain $chain would end on the synchronizer stage [[lindex $members end] getName]"
    }
    lappend order $members
}

# STITCHING
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set ring_set [lmap entry $ring_flops { lindex $entry 0 }]
set unread_outputs 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $order $chain]
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $previous
    }
    set previous_inst ""
    foreach inst $members {
        # A lockup latch on the core clock holds the last core bit while ring_clk shifts.
        if {$previous_inst ne "" && $inst in $ring_set && $previous_inst ni $ring_set} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm Q] connect $previous
            $latch setLocation {*}[$inst getLocation]
            $latch setPlacementStatus PLACED
        }
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_shift_[incr unread_outputs]"]
            $output connect $previous
        }
        set previous_inst $inst
    }

    # The RTL ties scan_out low; the chain's last flop drives it through a buffer instead.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_port getNet]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {![llength [lmap other [$tie getITerms] { expr {[$other getNet] ne "NULL" && [$other isOutputSignal] ? 1 : [continue]} }]]} {
            odb::dbInst_destroy $tie
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[$previous_inst getLocation]
    $buffer setPlacementStatus PLACED
    puts "Scan chain $chain: [llength $members] flops"
}
