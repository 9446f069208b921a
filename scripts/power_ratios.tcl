set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(POWER_OUT)
set vt_list $::env(POWER_VT)

# CELLS AND MACROS AT TT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    set tag [string map {RVT R LVT L SLVT SL} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
foreach vt $vt_list {
    foreach group {INVBUF_%s_TT_nldm_220122.lib.gz SIMPLE_%s_TT_nldm_211120.lib.gz
                   AO_%s_TT_nldm_211120.lib.gz OA_%s_TT_nldm_211120.lib.gz SEQ_%s_TT_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
# The kit has one view of each macro; it serves as the typical one.
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# DESIGN
if {$::env(POWER_DEF) ne ""} {
    read_def $::env(POWER_DEF)
} else {
    read_verilog $::env(POWER_NETLIST)
    link_design $::env(POWER_TOP)
}
read_sdc $::env(POWER_SDC)

# WIRES
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    puts "POWER wires extracted"
} elseif {$::env(POWER_DEF) ne ""} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "POWER wires estimated from placement"
} else {
    puts "POWER wires none"
}

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $out/annotation.txt

# REPORTS
set macros [get_cells -filter "ref_name =~ fake*" *]
puts "POWER macros [llength $macros]"
report_power -digits 6 > $out/power.txt
report_power -digits 6 -instances $macros > $out/macros.txt
