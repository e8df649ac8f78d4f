name,figure,value
mimo_dec,bench_rangebin_cycles,512
mimo_dec,bench_search_cycles,274
mimo_dec,cell_area_um2,7281.54
mimo_dec,core_area_um2,62349
mimo_dec,die_area_um2,63462.7
mimo_dec,die_aspect,1.59837
mimo_dec,excepted_endpoints,114
mimo_dec,exceptions,20
mimo_dec,hold_slack_ns,0.00685
mimo_dec,logic_power_mw,26.7102
mimo_dec,max_delays_ns,11
mimo_dec,period_ns,1
mimo_dec,power_mw,80.5439
mimo_dec,setup_slack_ns,0.043976
mimo_dec,synth_cells,37656
mimo_dec,timed_endpoints,39644
mimo_dec,wire_length_um,651200
mimo_dec_1g1,bench_rangebin_cycles,512
mimo_dec_1g1,bench_search_cycles,274
mimo_dec_1g1,cell_area_um2,7377.36
mimo_dec_1g1,core_area_um2,62349
mimo_dec_1g1,die_area_um2,63462.7
mimo_dec_1g1,die_aspect,1.59837
mimo_dec_1g1,excepted_endpoints,114
mimo_dec_1g1,exceptions,20
mimo_dec_1g1,hold_slack_ns,0.000932
mimo_dec_1g1,logic_power_mw,29.3936
mimo_dec_1g1,max_delays_ns,10.909
mimo_dec_1g1,period_ns,0.909
mimo_dec_1g1,power_mw,88.3945
mimo_dec_1g1,setup_slack_ns,0.019782
mimo_dec_1g1,synth_cells,39209
mimo_dec_1g1,timed_endpoints,39644
mimo_dec_1g1,wire_length_um,661224
mimo_dec_1g1_eco,bench_rangebin_cycles,512
mimo_dec_1g1_eco,bench_search_cycles,274
mimo_dec_1g1_eco,cell_area_um2,7377.36
mimo_dec_1g1_eco,core_area_um2,62349
mimo_dec_1g1_eco,die_area_um2,63462.7
mimo_dec_1g1_eco,die_aspect,1.59837
mimo_dec_1g1_eco,excepted_endpoints,114
mimo_dec_1g1_eco,exceptions,20
mimo_dec_1g1_eco,hold_slack_ns,0.001509
mimo_dec_1g1_eco,logic_power_mw,29.6114
mimo_dec_1g1_eco,max_delays_ns,10.909
mimo_dec_1g1_eco,period_ns,0.909
mimo_dec_1g1_eco,power_mw,88.6124
mimo_dec_1g1_eco,setup_slack_ns,0.019895
mimo_dec_1g1_eco,synth_cells,39254
mimo_dec_1g1_eco,timed_endpoints,39644
mimo_dec_1g1_eco,wire_length_um,670421
mimo_dec_compact,bench_rangebin_cycles,512
mimo_dec_compact,bench_search_cycles,274
mimo_dec_compact,cell_area_um2,7265.59
mimo_dec_compact,core_area_um2,44028.3
mimo_dec_compact,die_area_um2,44945.1
mimo_dec_compact,die_aspect,1.24751
mimo_dec_compact,excepted_endpoints,114
mimo_dec_compact,exceptions,20
mimo_dec_compact,hold_slack_ns,0.007765
mimo_dec_compact,logic_power_mw,26.2555
mimo_dec_compact,max_delays_ns,11
mimo_dec_compact,period_ns,1
mimo_dec_compact,power_mw,79.9993
mimo_dec_compact,setup_slack_ns,0.034175
mimo_dec_compact,synth_cells,38421
mimo_dec_compact,timed_endpoints,39756
mimo_dec_compact,wire_length_um,566427
mimo_dec_eco,bench_rangebin_cycles,512
mimo_dec_eco,bench_search_cycles,274
mimo_dec_eco,cell_area_um2,7281.54
mimo_dec_eco,core_area_um2,62349
mimo_dec_eco,die_area_um2,63462.7
mimo_dec_eco,die_aspect,1.59837
mimo_dec_eco,excepted_endpoints,114
mimo_dec_eco,exceptions,20
mimo_dec_eco,hold_slack_ns,0.006883
mimo_dec_eco,logic_power_mw,26.8934
mimo_dec_eco,max_delays_ns,11
mimo_dec_eco,period_ns,1
mimo_dec_eco,power_mw,80.7271
mimo_dec_eco,setup_slack_ns,0.043976
mimo_dec_eco,synth_cells,38421
mimo_dec_eco,timed_endpoints,39644
mimo_dec_eco,wire_length_um,659253
