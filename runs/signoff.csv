name,figure,value
ovl,bench_hi_latency_clocks,32
ovl,bench_hi_mpixels_per_s,1060.4
ovl,bench_lo_latency_clocks,32
ovl,bench_lo_mpixels_per_s,594.2
ovl,bench_scan_latency_clocks,32
ovl,cell_area_um2,9485.56
ovl,core_area_um2,43540
ovl,die_area_um2,45562.5
ovl,excepted_endpoints,19727
ovl,exceptions,19
ovl,hold_slack_ns,0.004744
ovl,latency_mode_difference,0
ovl,logic_power_mw,26.9008
ovl,max_delays_ns,12.626
ovl,period_ns,0.943
ovl,power_mw,59.8415
ovl,setup_slack_ns,0.018451
ovl,synth_cells,52975
ovl,timed_endpoints,69324
ovl,wire_length_um,432413
