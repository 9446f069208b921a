# TIMING SCENES
# Both modes at SS and FF. setup.tcl has read the slow libraries; the fast ones come next, and each
# scene takes its libraries by file. The SRAMs have one view, which serves both corners.
set scene_libraries {}
foreach corner {SS FF} {
    foreach vt $vt_list {
        foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                       AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            set file $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
            if {$corner eq "FF"} { read_liberty $file }
            dict lappend scene_libraries $corner $file
        }
    }
}
set macro_libraries [list $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeram7_64x256.lib]

set modes {func shift}
foreach mode $modes { set_mode $mode }
foreach mode $modes {
    foreach corner {SS FF} {
        define_scene [string tolower $corner]_$mode -mode $mode -liberty [concat [dict get $scene_libraries $corner] $macro_libraries]
    }
}

proc read_mode_constraints {} {
    foreach mode $::modes {
        set_mode $mode
        read_sdc constraints/buckram_dix_$mode.sdc
    }
}
read_mode_constraints

# Worst slack of a scene in ps, or none where the scene has no path.
proc worst_slack {scene side {digits 1}} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
        set slack [expr {[$path slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    expr {$worst eq "" ? "none" : [format %.${digits}f $worst]}
}

# Worst setup and hold slack of each scene, in ps, one line each.
proc report_scenes {label} {
    foreach scene [sta::scenes] {
        set name [$scene name]
        puts [format "Timing %s %-8s  setup %s  hold %s" $label $name [worst_slack $name max] [worst_slack $name min]]
    }
    foreach side {max min} {
        with_output_to_variable text { report_tns -$side -digits 1 }
        puts "Timing $label [string trim $text]"
    }
}
