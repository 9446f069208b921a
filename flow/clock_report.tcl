# CLOCK TREE FIGURES
# Latency, skew and clock-pin slew at the registers, and the slack of the enables of the clock
# gates that hang on the root of a tree. Every line starts with "Clock" for the stage's summary.
set clock_block [ord::get_db_block]

# Clock gates whose clock comes from a port through buffers alone.
proc root_gates {} {
    set gates {}
    foreach inst [$::clock_block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        set root 0
        for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
            if {[llength [$net getBTerms]]} { set root 1; break }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set master [[$driver getInst] getMaster]
            if {![string match BUF* [$master getName]] && ![string match CKINV* [$master getName]]} break
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$root} { lappend gates [string map {\\ ""} [$inst getName]] }
    }
    return $gates
}

proc worst_slack_to {pin side scene} {
    set worst ""
    foreach path [find_timing_paths -to $pin -path_delay $side -scenes $scene -group_path_count 1] {
        set slack [expr {[$path slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return [expr {$worst eq "" ? "untimed" : [format %.1f $worst]}]
}

proc report_clock_tree {} {
    set register_clocks [all_registers -clock_pins -edge_triggered]
    foreach scene {ss_func ff_func ss_shift ff_shift} {
        set_scene $scene
        foreach clock {clk ring_clk} {
            with_output_to_variable latency { report_clock_latency -clock $clock -scenes $scene -digits 1 }
            with_output_to_variable skew { report_clock_skew -clock $clock -scenes $scene -digits 1 }
            regexp -line {^\s*([-\d.]+)\s+([-\d.]+) latency} $latency -> earliest latest
            regexp -line {^\s*([-\d.]+) setup skew} $skew -> worst_skew
            puts "Clock $clock $scene: insertion $earliest to $latest ps, skew $worst_skew ps"
        }

        # Worst clock-pin slew at the registers.
        set worst 0.0
        set worst_pin ""
        foreach pin $register_clocks {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
        }
        puts [format "Clock pin slew %s: worst %.1f ps at %s" $scene $worst $worst_pin]

        # Registers that the timer reaches with no clock.
        with_output_to_variable unclocked { check_setup -verbose -no_clock }
        puts "Clock unclocked registers $scene: [llength [regexp -all -inline -line {^\s+\S+/CLK$} $unclocked]]"
    }

    foreach gate [root_gates] {
        puts "Clock root gate $gate enable: setup [worst_slack_to [get_pins $gate/ENA] max ss_func] ps at SS,\
            hold [worst_slack_to [get_pins $gate/ENA] min ff_func] ps at FF"
    }
}
