name,figure,value
bethel_dfe,bench_latency_cycles,8
bethel_dfe,bench_symbol_rate_mbd,532.06
bethel_dfe,cell_area_um2,1.08416e+06
bethel_dfe,core_area_um2,5.03254e+06
bethel_dfe,die_area_um2,5.07109e+06
bethel_dfe,excepted_endpoints,12556
bethel_dfe,exceptions,22
bethel_dfe,hold_slack_ns,0.021628
bethel_dfe,max_delays_ns,117.518
bethel_dfe,period_ns,7.518
bethel_dfe,power_mw,221.041
bethel_dfe,setup_slack_ns,0.027025
bethel_dfe,synth_cells,65545
bethel_dfe,timed_endpoints,56591
bethel_dfe,wire_length_um,4.27894e+06
bethel_dfe_eco,bench_latency_cycles,8
bethel_dfe_eco,bench_symbol_rate_mbd,532.06
bethel_dfe_eco,cell_area_um2,1.08416e+06
bethel_dfe_eco,core_area_um2,5.03254e+06
bethel_dfe_eco,die_area_um2,5.07109e+06
bethel_dfe_eco,excepted_endpoints,12556
bethel_dfe_eco,exceptions,22
bethel_dfe_eco,hold_slack_ns,0.022106
bethel_dfe_eco,max_delays_ns,117.518
bethel_dfe_eco,period_ns,7.518
bethel_dfe_eco,power_mw,221.065
bethel_dfe_eco,setup_slack_ns,0.023017
bethel_dfe_eco,synth_cells,65545
bethel_dfe_eco,timed_endpoints,56591
bethel_dfe_eco,wire_length_um,4.27894e+06
bethel_dfe_eco13,bench_latency_cycles,8
bethel_dfe_eco13,bench_symbol_rate_mbd,532.06
bethel_dfe_eco13,cell_area_um2,1.08606e+06
bethel_dfe_eco13,core_area_um2,5.03254e+06
bethel_dfe_eco13,die_area_um2,5.07109e+06
bethel_dfe_eco13,excepted_endpoints,12638
bethel_dfe_eco13,exceptions,23
bethel_dfe_eco13,hold_slack_ns,0.036979
bethel_dfe_eco13,max_delays_ns,142.518
bethel_dfe_eco13,period_ns,7.518
bethel_dfe_eco13,power_mw,221.126
bethel_dfe_eco13,setup_slack_ns,0.022997
bethel_dfe_eco13,synth_cells,65567
bethel_dfe_eco13,timed_endpoints,56729
bethel_dfe_eco13,wire_length_um,4.29364e+06
dfe_lane,bench_latency_cycles,8
dfe_lane,bench_symbol_rate_mbd,532.06
dfe_lane,cell_area_um2,307394
dfe_lane,core_area_um2,757432
dfe_lane,die_area_um2,790483
dfe_lane,excepted_endpoints,0
dfe_lane,exceptions,8
dfe_lane,hold_slack_ns,0.004072
dfe_lane,period_ns,7.518
dfe_lane,power_mw,37.4194
dfe_lane,setup_slack_ns,0.084622
dfe_lane,synth_cells,20930
dfe_lane,timed_endpoints,14424
dfe_lane,wire_length_um,853307
dfe_lane_eco,bench_latency_cycles,8
dfe_lane_eco,bench_symbol_rate_mbd,532.06
dfe_lane_eco,cell_area_um2,307394
dfe_lane_eco,core_area_um2,757432
dfe_lane_eco,die_area_um2,790483
dfe_lane_eco,excepted_endpoints,0
dfe_lane_eco,exceptions,8
dfe_lane_eco,hold_slack_ns,0.004173
dfe_lane_eco,period_ns,7.518
dfe_lane_eco,power_mw,37.4235
dfe_lane_eco,setup_slack_ns,0.08477
dfe_lane_eco,synth_cells,20930
dfe_lane_eco,timed_endpoints,14424
dfe_lane_eco,wire_length_um,853307
dfe_lane_r20,bench_latency_cycles,8
dfe_lane_r20,bench_symbol_rate_mbd,532.06
dfe_lane_r20,cell_area_um2,295466
dfe_lane_r20,core_area_um2,757432
dfe_lane_r20,die_area_um2,790483
dfe_lane_r20,excepted_endpoints,0
dfe_lane_r20,exceptions,8
dfe_lane_r20,hold_slack_ns,0.073405
dfe_lane_r20,period_ns,7.518
dfe_lane_r20,power_mw,32.7341
dfe_lane_r20,setup_slack_ns,0.206587
dfe_lane_r20,synth_cells,20930
dfe_lane_r20,timed_endpoints,14424
dfe_lane_r20,wire_length_um,847733
