name,figure,value
buckram_dix,bench_first_write_latency,15
buckram_dix,bench_stream_bytes_per_cycle,63.85
buckram_dix,bench_window_end_ns,3257.5
buckram_dix,bench_window_start_ns,348.5
buckram_dix,cell_area_um2,38798.5
buckram_dix,core_area_um2,71154.5
buckram_dix,die_area_um2,73526.9
buckram_dix,excepted_endpoints,340
buckram_dix,exceptions,12
buckram_dix,hold_slack_ns,0.008474
buckram_dix,max_delays_ns,10.74
buckram_dix,period_ns,0.74
buckram_dix,power_mw,210.959
buckram_dix,setup_slack_ns,0.004188
buckram_dix,synth_cells,200880
buckram_dix,timed_endpoints,199238
buckram_dix,wire_length_um,2.18574e+06
