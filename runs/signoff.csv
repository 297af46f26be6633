name,figure,value
ovl,bench_hi_latency_clocks,32
ovl,bench_hi_mpixels_per_s,1060.4
ovl,bench_lo_latency_clocks,32
ovl,bench_lo_mpixels_per_s,594.2
ovl,bench_scan_latency_clocks,32
ovl,cell_area_um2,9838.45
ovl,core_area_um2,43540
ovl,die_area_um2,45562.5
ovl,excepted_endpoints,19454
ovl,exceptions,19
ovl,hold_slack_ns,0.008983
ovl,latency_mode_difference,0
ovl,max_delays_ns,12.626
ovl,period_ns,0.943
ovl,power_mw,48.3247
ovl,setup_slack_ns,0.048369
ovl,synth_cells,57874
ovl,timed_endpoints,69039
ovl,wire_length_um,464579
