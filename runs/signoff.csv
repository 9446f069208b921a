name,figure,value
buckram_dix,bench_first_write_latency,15
buckram_dix,bench_stream_bytes_per_cycle,63.27
buckram_dix,bench_window_end_ns,3402.5
buckram_dix,bench_window_start_ns,348.5
buckram_dix,cell_area_um2,37607
buckram_dix,core_area_um2,68359.8
buckram_dix,die_area_um2,70685.6
buckram_dix,excepted_endpoints,342
buckram_dix,exceptions,12
buckram_dix,hold_slack_ns,0.007361
buckram_dix,max_delays_ns,10.74
buckram_dix,period_ns,0.74
buckram_dix,power_mw,206.94
buckram_dix,setup_slack_ns,0.018173
buckram_dix,synth_cells,187663
buckram_dix,timed_endpoints,189734
buckram_dix,wire_length_um,2.04631e+06
