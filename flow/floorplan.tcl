source [file join [file dirname [info script]] setup.tcl]
set out [stage_dir floorplan]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# AREA OF THE SCAN NETLIST
# Each flop is counted at its scan twin's size, since the swap comes after the outline is fixed.
set engines 0
set macro_area 0.0
set shared_area 0.0
array set engine_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size vt]} {
        set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set area [master_area $master]
    set engine [engine_of [$inst getName]]
    if {$engine >= 0} {
        if {![info exists engine_area($engine)]} { set engine_area($engine) 0.0 }
        set engine_area($engine) [expr {$engine_area($engine) + $area}]
        set engines [expr {max($engines, $engine + 1)}]
    } else {
        set shared_area [expr {$shared_area + $area}]
    }
}
set cell_area $shared_area
for {set e 0} {$e < $engines} {incr e} { set cell_area [expr {$cell_area + $engine_area($e)}] }

# OUTLINE
# Die 1.5 wide to 1 high with a fixed margin; the core holds cells and macros at 66 %.
# The macros' pins sit on M4 tracks (48 nm) only if the south edge is on that grid and the north
# edge 24 nm off it, so the margin is 2.16 um and the row count is the nearest one that is 4 more
# than a multiple of 8.
set utilization 0.66
set aspect 1.5
set margin 2.16
set row_height 0.270
set site_width 0.054
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set linear [expr {2 * $margin * ($aspect - 1)}]
set core_height [expr {(-$linear + sqrt($linear * $linear + 4 * $aspect * $core_target)) / (2 * $aspect)}]
set rows [expr {int(8 * round(($core_height / $row_height - 4) / 8.0) + 4)}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {round($aspect * $die_height / $site_width) * $site_width}]
set core_width [expr {$die_width - 2 * $margin}]
puts [format "Floorplan: cells %.1f um2 (scan), macros %.1f um2, at %.0f %% need %.1f um2 of core" \
    $cell_area $macro_area [expr {100 * $utilization}] $core_target]
puts [format "Floorplan: core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um" \
    $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]

source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]

# PLAN RECORD
set record [open $out/plan.json w]
puts $record "\{"
puts $record "  \"utilization\": $utilization,"
puts $record "  \"aspect\": $aspect,"
puts $record [format "  \"core\": \[%.3f, %.3f, %.3f, %.3f\]," $core_lx $core_ly $core_ux $core_uy]
puts $record [format "  \"die\": \[0, 0, %.3f, %.3f\]," $die_width $die_height]
puts $record [format "  \"cell_area\": %.3f," $cell_area]
puts $record [format "  \"macro_area\": %.3f," $macro_area]
puts $record "  \"halo\": $halo,"
puts $record "  \"signal_layers\": \[\"M1\", \"M7\"\],"
puts $record "  \"bands\": \[[join $band_records {, }]\],"
puts $record "  \"channels\": \{[join $channel_records {, }]\}"
puts $record "\}"
close $record

write_db $out/$design.odb
write_def $out/$design.def
