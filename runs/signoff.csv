name,figure,value
buckram_dix,bench_first_write_latency,15
buckram_dix,bench_stream_bytes_per_cycle,63.36
buckram_dix,bench_window_end_ns,3393.6
buckram_dix,bench_window_start_ns,348.5
buckram_dix,cell_area_um2,36877.6
buckram_dix,core_area_um2,68359.8
buckram_dix,die_area_um2,70685.6
buckram_dix,excepted_endpoints,342
buckram_dix,exceptions,12
buckram_dix,hold_slack_ns,0.002029
buckram_dix,max_delays_ns,10.74
buckram_dix,period_ns,0.74
buckram_dix,power_mw,206.262
buckram_dix,setup_slack_ns,0.011172
buckram_dix,synth_cells,187199
buckram_dix,timed_endpoints,189958
buckram_dix,wire_length_um,2.06555e+06
