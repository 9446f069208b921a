# DESIGN RULES WITH SCAN ENABLE FREE
# Both modes hold scan_en by case analysis (0 in func, 1 in shift), so its buffer tree is constant
# in every scene, and the timer gives a constant net no slew: rebuffer2270/Y read 0 ps here in
# flow-10, where sign-off, which checks slew on constant nets too, read 391 ps (run timing-7).
# Design-rule repair and its report therefore run with scan_en free, and the modes' values are
# put back after, as the two mode constraint files set them.
proc free_scan_enable {} {
    foreach mode $::modes {
        set_mode $mode
        unset_case_analysis [get_ports scan_en]
    }
}
proc hold_scan_enable {} {
    set_mode func
    set_case_analysis 0 [get_ports scan_en]
    set_mode shift
    set_case_analysis 1 [get_ports scan_en]
}
# Slew at the pins where sign-off found the tree's worst, for the log.
proc report_enable_slews {label} {
    foreach pin [get_pins -quiet {rebuffer2270/Y rebuffer2265/Y}] {
        puts [format "Enable slew %s %s %.1f ps" $label [get_full_name $pin] [get_property $pin slew_max]]
    }
}
