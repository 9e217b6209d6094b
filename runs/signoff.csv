name,figure,value
snowstorm_che,bench_drain_cycles,8191
snowstorm_che,bench_first_out_latency_cycles,91
snowstorm_che,cell_area_um2,12513.7
snowstorm_che,core_area_um2,37372.6
snowstorm_che,die_area_um2,39061.6
snowstorm_che,excepted_endpoints,0
snowstorm_che,exceptions,2
snowstorm_che,hold_slack_ns,0.007257
snowstorm_che,period_ns,0.90422
snowstorm_che,power_mw,36.5627
snowstorm_che,setup_slack_ns,0.013447
snowstorm_che,synth_cells,84263
snowstorm_che,timed_endpoints,47538
snowstorm_che,wire_length_um,490915
