set tech [ord::get_db_tech]
set halo 1.08

# CHANNELS
# Each macro's pins face west on M4, and each pin gets one vertical track (M3 or M5) in the channel
# in front of them, plus room for five hold buffers per input at the core's utilization.
set tracks_per_um [expr {$dbu / double([[$tech findLayer M3] getPitch]) + $dbu / double([[$tech findLayer M5] getPitch])}]
set hold_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
array set channel {}
set channel_records {}
set macro_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_insts $inst }
}
foreach master [lsort -unique [lmap inst $macro_insts { $inst getMaster }]] {
    set signals 0
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        incr signals
        if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    }
    set escape [expr {$signals / $tracks_per_um}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set buffers [expr {$inputs * 5 * [master_area $hold_buffer] / ($height * $utilization)}]
    set width [expr {ceil(($escape + $buffers) / $site_width) * $site_width}]
    set channel([$master getName]) $width
    lappend channel_records "\"[$master getName]\": $width"
    puts [format "Channel %s: %d pins %.2f um, %d inputs x 5 hold buffers %.2f um, width %.3f um" \
        [$master getName] $signals $escape $inputs $buffers $width]
}

# MACRO LIST
# Per engine, west to east: residues, data cursors, metadata cursors (lo and hi each), staging.
# The RTL may name the six register files one by one or as g_regfile[0..5] in this order.
set units {u_residue u_data_cursor u_meta_cursor}
set regfile_units {u_residue_lo u_residue_hi u_data_cursor_lo u_data_cursor_hi u_meta_cursor_lo u_meta_cursor_hi}
array set macro_of {}
foreach inst $macro_insts {
    set name [string map {\\ ""} [$inst getName]]
    set engine [engine_of $name]
    if {[regexp {\.g_regfile\[(\d)\]\.u_regfile\.u_macro$} $name -> index]} {
        set unit [lindex $regfile_units $index]
    } elseif {![regexp {\.(u_\w+)\.u_macro$} $name -> unit]} {
        set unit ""
    }
    if {$engine < 0 || $unit eq ""} {
        error "macro $name is not one of an engine's memories"
    }
    set macro_of($engine,$unit) $inst
}

proc macro_width {inst} { expr {double([[$inst getMaster] getWidth]) / $::dbu} }
proc macro_height {inst} { expr {double([[$inst getMaster] getHeight]) / $::dbu} }
proc macro_channel {inst} { set ::channel([[$inst getMaster] getName]) }

# Columns of one engine, with the stacked pairs taken from the east end.
proc engine_columns {engine stacks} {
    set columns {}
    set index 0
    foreach unit $::units {
        set lo $::macro_of($engine,${unit}_lo)
        set hi $::macro_of($engine,${unit}_hi)
        if {$index >= [llength $::units] - $stacks} {
            lappend columns [list $lo $hi]
        } else {
            lappend columns [list $lo] [list $hi]
        }
        incr index
    }
    lappend columns [list $::macro_of($engine,u_staging)]
    return $columns
}
proc columns_width {columns} {
    set width 0.0
    foreach column $columns {
        set first [lindex $column 0]
        set width [expr {$width + [macro_channel $first] + [macro_width $first]}]
    }
    return $width
}

# ROWS
# Engines of the south half sit on the south row, the rest on the north row, mirrored about x.
set south_engines {}
set north_engines {}
for {set e 0} {$e < $engines} {incr e} {
    if {$e < ($engines + 1) / 2} { lappend south_engines $e } else { lappend north_engines $e }
}
set stacks 0
# Each engine's slot is a whole number of 1.728 um, the least common multiple of the site and the
# pitches of the vertical tracks, so that every engine's macro pins meet the tracks as engine 0's
# do. A slot of 159.03 um left about 1,500 pin-access violations at engine 1's macros (run flow-2).
set track_period 1.728
set slot_width [expr {floor($core_width / [llength $south_engines] / $track_period) * $track_period}]
while {$stacks <= [llength $units]} {
    set widest [tcl::mathfunc::max {*}[lmap e [concat $south_engines $north_engines] { columns_width [engine_columns $e $stacks] }]]
    if {$widest <= $slot_width} break
    incr stacks
}
if {$stacks > [llength $units]} {
    error [format "macros of one engine need %.1f um, more than the %.1f um that a row gives it" $widest $slot_width]
}
puts "Macros: $stacks regfile pairs an engine stacked two high, engine slot [format %.2f $slot_width] um"

set blockages {}
foreach {row row_engines} [list south $south_engines north $north_engines] {
    set slot 0
    foreach engine $row_engines {
        set x [expr {$core_lx + $slot * $slot_width}]
        foreach column [engine_columns $engine $stacks] {
            set first [lindex $column 0]
            set x [expr {round(($x + [macro_channel $first]) / $site_width) * $site_width}]
            set level 0
            foreach inst $column {
                set height [macro_height $inst]
                if {$row eq "south"} {
                    set y [expr {$core_ly + $level * $height}]
                    set orientation R0
                } else {
                    set y [expr {$core_uy - ($level + 1) * $height}]
                    set orientation MX
                }
                place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
                $inst setPlacementStatus FIRM
                incr level
            }

            # The channel in front of the pins is kept from global placement, which would fill it
            # with logic; repair and hold buffers may still go there.
            set column_height [expr {$level * [macro_height $first]}]
            set y0 [expr {$row eq "south" ? $core_ly : $core_uy - $column_height}]
            set region [list [expr {$x - [macro_channel $first] + $halo}] $y0 [expr {$x - $halo}] [expr {$y0 + $column_height}]]
            lappend blockages [create_blockage -region $region -soft]
            set x [expr {$x + [macro_width $first]}]
        }
        incr slot
    }
}

# KEEP-OUTS
set margin_dbu [expr {round($halo * $dbu)}]
foreach inst $macro_insts {
    odb::dbBox_create $inst $margin_dbu $margin_dbu $margin_dbu $margin_dbu
}

# ENGINE BANDS
# Bands run west to east, engine 0 southmost, with heights by area: each band's own cells and
# a share of the common logic at the core's utilization, plus the macro row that it holds.
# Synthesis names only registers by their path, so the unnamed logic counts as common.
set weights {}
for {set e 0} {$e < $engines} {incr e} {
    set held 0.0
    if {$e == 0} { set held_engines $south_engines } elseif {$e == $engines - 1} { set held_engines $north_engines } else { set held_engines {} }
    foreach inst $macro_insts {
        if {[engine_of [$inst getName]] in $held_engines} { set held [expr {$held + [master_area [$inst getMaster]]}] }
    }
    lappend weights [expr {($engine_area($e) + $shared_area / $engines) / $utilization + $held}]
}
set total [tcl::mathop::+ {*}$weights]
set band_records {}
set y $core_ly
for {set e 0} {$e < $engines} {incr e} {
    set top [expr {$e == $engines - 1 ? $core_uy : $y + round($core_height * [lindex $weights $e] / $total / $row_height) * $row_height}]
    lappend band_records [format "{\"engine\": %d, \"y0\": %.3f, \"y1\": %.3f, \"cell_area\": %.1f}" $e $y $top $engine_area($e)]
    puts [format "Band %d: y %.2f to %.2f um, engine registers and named cells %.1f um2" $e $y $top $engine_area($e)]
    set y $top
}
