# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are the same at every corner, so their own delays get twice the on-chip variation.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]

# DRIVERS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# LOADS
set_load 3 [get_ports -filter "direction == output" s_axis_*]
set_load 10 [get_ports -filter "direction == output" {m_data_* m_meta_* desc_*}]
set_load 5 [get_ports -filter "direction == output" {ring_out_* scan_out*}]
