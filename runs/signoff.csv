name,figure,value
buckram_dix,bench_first_write_latency,15
buckram_dix,bench_stream_bytes_per_cycle,63.85
buckram_dix,bench_window_end_ns,3257.5
buckram_dix,bench_window_start_ns,348.5
buckram_dix,cell_area_um2,41859.5
buckram_dix,core_area_um2,75451.5
buckram_dix,die_area_um2,77893.9
buckram_dix,excepted_endpoints,340
buckram_dix,exceptions,12
buckram_dix,hold_slack_ns,0.007782
buckram_dix,max_delays_ns,10.74
buckram_dix,period_ns,0.74
buckram_dix,power_mw,214.648
buckram_dix,setup_slack_ns,0.001609
buckram_dix,synth_cells,219702
buckram_dix,timed_endpoints,216630
buckram_dix,wire_length_um,2.30741e+06
