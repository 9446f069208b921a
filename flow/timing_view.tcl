source [file join [file dirname [info script]] view_setup.tcl]

# TIMING MODEL
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
