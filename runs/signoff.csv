name,figure,value
ovl,bench_hi_latency_clocks,32
ovl,bench_hi_mpixels_per_s,1060.4
ovl,bench_lo_latency_clocks,32
ovl,bench_lo_mpixels_per_s,594.2
ovl,bench_scan_latency_clocks,32
ovl,cell_area_um2,9928
ovl,core_area_um2,43540
ovl,die_area_um2,45562.5
ovl,excepted_endpoints,15112
ovl,exceptions,19
ovl,hold_slack_ns,0.002028
ovl,latency_mode_difference,0
ovl,logic_power_mw,27.4843
ovl,max_delays_ns,12.626
ovl,period_ns,0.943
ovl,power_mw,60.4134
ovl,setup_slack_ns,0.122075
ovl,synth_cells,55123
ovl,timed_endpoints,70069
ovl,wire_length_um,476985
ovl_1188,bench_hi_latency_clocks,32
ovl_1188,bench_hi_mpixels_per_s,1189.1
ovl_1188,bench_lo_latency_clocks,32
ovl_1188,bench_lo_mpixels_per_s,594.2
ovl_1188,bench_scan_latency_clocks,32
ovl_1188,cell_area_um2,9928
ovl_1188,core_area_um2,43540
ovl_1188,die_area_um2,45562.5
ovl_1188,excepted_endpoints,15112
ovl_1188,exceptions,19
ovl_1188,hold_slack_ns,0.002028
ovl_1188,latency_mode_difference,0
ovl_1188,logic_power_mw,30.7368
ovl_1188,max_delays_ns,12.524
ovl_1188,period_ns,0.841
ovl_1188,power_mw,67.8683
ovl_1188,setup_slack_ns,0.020075
ovl_1188,synth_cells,55123
ovl_1188,timed_endpoints,70069
ovl_1188,wire_length_um,476985
ovl_compact,bench_hi_latency_clocks,32
ovl_compact,bench_hi_mpixels_per_s,1060.4
ovl_compact,bench_lo_latency_clocks,32
ovl_compact,bench_lo_mpixels_per_s,594.2
ovl_compact,bench_scan_latency_clocks,32
ovl_compact,cell_area_um2,9718.28
ovl_compact,core_area_um2,35407.8
ovl_compact,die_area_um2,37234.4
ovl_compact,excepted_endpoints,15112
ovl_compact,exceptions,19
ovl_compact,hold_slack_ns,0.00196
ovl_compact,latency_mode_difference,0
ovl_compact,logic_power_mw,27.3366
ovl_compact,max_delays_ns,12.626
ovl_compact,period_ns,0.943
ovl_compact,power_mw,60.2618
ovl_compact,setup_slack_ns,0.121279
ovl_compact,synth_cells,55123
ovl_compact,timed_endpoints,70069
ovl_compact,wire_length_um,444141
ovl_compact_1188,bench_hi_latency_clocks,32
ovl_compact_1188,bench_hi_mpixels_per_s,1189.1
ovl_compact_1188,bench_lo_latency_clocks,32
ovl_compact_1188,bench_lo_mpixels_per_s,594.2
ovl_compact_1188,bench_scan_latency_clocks,32
ovl_compact_1188,cell_area_um2,9718.28
ovl_compact_1188,core_area_um2,35407.8
ovl_compact_1188,die_area_um2,37234.4
ovl_compact_1188,excepted_endpoints,15112
ovl_compact_1188,exceptions,19
ovl_compact_1188,hold_slack_ns,0.00196
ovl_compact_1188,latency_mode_difference,0
ovl_compact_1188,logic_power_mw,30.5743
ovl_compact_1188,max_delays_ns,12.524
ovl_compact_1188,period_ns,0.841
ovl_compact_1188,power_mw,67.7014
ovl_compact_1188,setup_slack_ns,0.019279
ovl_compact_1188,synth_cells,55123
ovl_compact_1188,timed_endpoints,70069
ovl_compact_1188,wire_length_um,444141
