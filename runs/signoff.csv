name,figure,value
ovl,bench_hi_latency_clocks,32
ovl,bench_hi_mpixels_per_s,1060.4
ovl,bench_lo_latency_clocks,32
ovl,bench_lo_mpixels_per_s,594.2
ovl,bench_scan_latency_clocks,32
ovl,cell_area_um2,9667.44
ovl,core_area_um2,43540
ovl,die_area_um2,45562.5
ovl,excepted_endpoints,19727
ovl,exceptions,19
ovl,hold_slack_ns,0.008021
ovl,latency_mode_difference,0
ovl,logic_power_mw,27.0821
ovl,max_delays_ns,12.626
ovl,period_ns,0.943
ovl,power_mw,60.0219
ovl,setup_slack_ns,0.020117
ovl,synth_cells,52975
ovl,timed_endpoints,69324
ovl,wire_length_um,432890
ovl_eco,bench_hi_latency_clocks,32
ovl_eco,bench_hi_mpixels_per_s,1060.4
ovl_eco,bench_lo_latency_clocks,32
ovl_eco,bench_lo_mpixels_per_s,594.2
ovl_eco,bench_scan_latency_clocks,32
ovl_eco,cell_area_um2,9667.44
ovl_eco,core_area_um2,43540
ovl_eco,die_area_um2,45562.5
ovl_eco,excepted_endpoints,19730
ovl_eco,exceptions,19
ovl_eco,hold_slack_ns,0.007169
ovl_eco,latency_mode_difference,0
ovl_eco,logic_power_mw,27.0863
ovl_eco,max_delays_ns,12.626
ovl_eco,period_ns,0.943
ovl_eco,power_mw,60.0261
ovl_eco,setup_slack_ns,0.020094
ovl_eco,synth_cells,53121
ovl_eco,timed_endpoints,69330
ovl_eco,wire_length_um,433497
