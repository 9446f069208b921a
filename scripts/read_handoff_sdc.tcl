set platform $::env(FLOW_HOME)/platforms/asap7
set folder $::env(HANDOFF_DIR)

foreach vt $::env(FLOW_VT) {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_verilog $folder/buckram_dix.v
link_design buckram_dix

# The log between the two marks holds what the constraints themselves warn of.
puts "SDC BEGIN $::env(HANDOFF_SDC)"
read_sdc $folder/$::env(HANDOFF_SDC)
puts "SDC END"
