lassign $argv file_list out_dir engines vt_list sdc_file
set platform $env(FLOW_HOME)/platforms/asap7
set top buckram_dix
file mkdir $out_dir

set_thread_count 4

# LIBRARIES
# Standard cells at the slow corner, RVT first; the macros come last because the first file sets the units.
foreach vt $vt_list {
    set tag [string map {RVT R LVT L SLVT SL} $vt]
    read_liberty [list \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_liberty [list $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeram7_64x256.lib]
read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram7_64x256.lef]

# CELL CHOICE
# DFFHQx4 and the falling-edge and reset flops have no rising-edge scan twin, and scan flops,
# latches and clock gates come only from the scan swap, the lockups and the RTL's wrappers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASR* SDF* DHL* DLL* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# REGISTERS
# Registers keep their names and polarity, and equal or constant ones stay, so that the
# equivalence and RTL checks pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set sources {}
foreach line [split [read [open $file_list]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend sources $line
}
read_rtl -top $top -parameter ENGINES=$engines -ignore_assertions {*}$sources
link_design $top

# The engines' clock gates must stay even where an enable looks constant.
set_dont_touch [get_cells -hierarchical *u_icg]

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
