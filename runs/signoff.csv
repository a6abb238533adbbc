name,figure,value
refiner,bench_cycles,74767
refiner,bench_grid_pass_cycles,2084
refiner,bench_latency_cycles,15
refiner,bench_pixel_rate,1
refiner,cell_area_um2,10309.1
refiner,core_area_um2,35290.6
refiner,die_area_um2,37035.5
refiner,die_aspect,2
refiner,excepted_endpoints,184
refiner,exceptions,16
refiner,hold_slack_ns,0.007428
refiner,max_delays_ns,4.909
refiner,period_ns,0.909
refiner,power_mw,63.2455
refiner,setup_slack_ns,0.012895
refiner,synth_cells,61555
refiner,timed_endpoints,42676
refiner,wire_length_um,362650
refiner_1200,bench_cycles,74767
refiner_1200,bench_grid_pass_cycles,2084
refiner_1200,bench_latency_cycles,15
refiner_1200,bench_pixel_rate,1
refiner_1200,cell_area_um2,10600.3
refiner_1200,core_area_um2,35290.6
refiner_1200,die_area_um2,37035.5
refiner_1200,die_aspect,2
refiner_1200,excepted_endpoints,184
refiner_1200,exceptions,16
refiner_1200,hold_slack_ns,0.00902
refiner_1200,max_delays_ns,4.833
refiner_1200,period_ns,0.833
refiner_1200,power_mw,69.2965
refiner_1200,setup_slack_ns,0.011611
refiner_1200,synth_cells,61555
refiner_1200,timed_endpoints,42676
refiner_1200,wire_length_um,368026
refiner_1200_recovered,bench_cycles,74767
refiner_1200_recovered,bench_grid_pass_cycles,2084
refiner_1200_recovered,bench_latency_cycles,15
refiner_1200_recovered,bench_pixel_rate,1
refiner_1200_recovered,cell_area_um2,10600.3
refiner_1200_recovered,core_area_um2,35290.6
refiner_1200_recovered,die_area_um2,37035.5
refiner_1200_recovered,die_aspect,2
refiner_1200_recovered,excepted_endpoints,184
refiner_1200_recovered,exceptions,16
refiner_1200_recovered,hold_slack_ns,0.012495
refiner_1200_recovered,max_delays_ns,4.833
refiner_1200_recovered,period_ns,0.833
refiner_1200_recovered,power_mw,69.0791
refiner_1200_recovered,setup_slack_ns,0.010006
refiner_1200_recovered,synth_cells,61555
refiner_1200_recovered,timed_endpoints,42676
refiner_1200_recovered,wire_length_um,368026
refiner_1200_unity_gain,bench_cycles,74784
refiner_1200_unity_gain,bench_grid_pass_cycles,2084
refiner_1200_unity_gain,bench_latency_cycles,15
refiner_1200_unity_gain,bench_pixel_rate,1
refiner_1200_unity_gain,cell_area_um2,10602.2
refiner_1200_unity_gain,core_area_um2,35290.6
refiner_1200_unity_gain,die_area_um2,37035.5
refiner_1200_unity_gain,die_aspect,2
refiner_1200_unity_gain,excepted_endpoints,184
refiner_1200_unity_gain,exceptions,16
refiner_1200_unity_gain,hold_slack_ns,0.012579
refiner_1200_unity_gain,max_delays_ns,4.833
refiner_1200_unity_gain,period_ns,0.833
refiner_1200_unity_gain,power_mw,69.0819
refiner_1200_unity_gain,setup_slack_ns,0.004715
refiner_1200_unity_gain,synth_cells,63003
refiner_1200_unity_gain,timed_endpoints,42717
refiner_1200_unity_gain,wire_length_um,368550
refiner_recovered,bench_cycles,74767
refiner_recovered,bench_grid_pass_cycles,2084
refiner_recovered,bench_latency_cycles,15
refiner_recovered,bench_pixel_rate,1
refiner_recovered,cell_area_um2,10309.1
refiner_recovered,core_area_um2,35290.6
refiner_recovered,die_area_um2,37035.5
refiner_recovered,die_aspect,2
refiner_recovered,excepted_endpoints,184
refiner_recovered,exceptions,16
refiner_recovered,hold_slack_ns,0.014109
refiner_recovered,max_delays_ns,4.909
refiner_recovered,period_ns,0.909
refiner_recovered,power_mw,63.0632
refiner_recovered,setup_slack_ns,0.01
refiner_recovered,synth_cells,61555
refiner_recovered,timed_endpoints,42676
refiner_recovered,wire_length_um,362650
refiner_unity_gain,bench_cycles,74767
refiner_unity_gain,bench_grid_pass_cycles,2084
refiner_unity_gain,bench_latency_cycles,15
refiner_unity_gain,bench_pixel_rate,1
refiner_unity_gain,cell_area_um2,10310.5
refiner_unity_gain,core_area_um2,35290.6
refiner_unity_gain,die_area_um2,37035.5
refiner_unity_gain,die_aspect,2
refiner_unity_gain,excepted_endpoints,184
refiner_unity_gain,exceptions,16
refiner_unity_gain,hold_slack_ns,0.010681
refiner_unity_gain,max_delays_ns,4.909
refiner_unity_gain,period_ns,0.909
refiner_unity_gain,power_mw,63.0648
refiner_unity_gain,setup_slack_ns,0.008608
refiner_unity_gain,synth_cells,63003
refiner_unity_gain,timed_endpoints,42717
refiner_unity_gain,wire_length_um,363174
