set platform $::env(FLOW_HOME)/platforms/asap7
set design buckram_dix
set vt_list [expr {[info exists ::env(FLOW_VT)] ? $::env(FLOW_VT) : "RVT"}]

set_thread_count 4

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    set tag [string map {RVT R LVT L SLVT SL} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_64x256.lef

# TIMING VIEWS AT THE SLOW CORNER
foreach vt $vt_list {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# DESIGN
if {[info exists ::env(FLOW_DB)] && $::env(FLOW_DB) ne ""} {
    read_db $::env(FLOW_DB)
} else {
    read_verilog $::env(FLOW_NETLIST)
    link_design $design
}
read_sdc $::env(FLOW_SDC)

# WIRES
source $platform/setRC.tcl
# The platform leaves M8 and M9 without resistance, which stops the grid's drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASR* DHL* ICG*}

# REPAIR SETTINGS
# The repair's own trade of area against period, from the make include of the tools.
if {[info exists ::env(FLOW_OPT_OPTIONS)] && $::env(FLOW_OPT_OPTIONS) ne ""} {
    set_opt_config {*}$::env(FLOW_OPT_OPTIONS)
}

# Options that only the team's place-and-route tool takes come from the make include of the tools.
proc tool_options {name} {
    expr {[info exists ::env(FLOW_${name}_OPTIONS)] ? $::env(FLOW_${name}_OPTIONS) : ""}
}

# Count of signal nets with two or more terminals and no wire; their names go to the file.
proc unrouted_nets {file} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend names [$net getName] }
    }
    set channel [open $file w]
    foreach name $names { puts $channel $name }
    close $channel
    return [llength $names]
}

# The make rule fails the stage on these lines, through scripts/stage_check.py, unless signoff/pending
# lists their keys.
proc write_checks {file lines} {
    set channel [open $file w]
    foreach line $lines { puts $channel $line }
    close $channel
}

proc stage_dir {name} {
    set dir $::env(FLOW_BUILD)/$name
    file mkdir $dir
    return $dir
}

# Engine index of an instance, from either spelling of the engine's path, or -1.
proc engine_of {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^(?:u_engine_(\d+)|g_engine\[(\d+)\]\.u_engine)\.} $name -> flat generated]} {
        return [expr {$flat ne "" ? $flat : $generated}]
    }
    return -1
}
