name,figure,value
mimo_dec,bench_rangebin_cycles,512
mimo_dec,bench_search_cycles,274
mimo_dec,cell_area_um2,6975.71
mimo_dec,core_area_um2,62349
mimo_dec,die_area_um2,63462.7
mimo_dec,die_aspect,1.59837
mimo_dec,excepted_endpoints,114
mimo_dec,exceptions,20
mimo_dec,hold_slack_ns,0.008082
mimo_dec,logic_power_mw,26.2253
mimo_dec,max_delays_ns,11
mimo_dec,period_ns,1
mimo_dec,power_mw,80.0513
mimo_dec,setup_slack_ns,0.047299
mimo_dec,synth_cells,37656
mimo_dec,timed_endpoints,39644
mimo_dec,wire_length_um,645648
mimo_dec_1g1,bench_rangebin_cycles,512
mimo_dec_1g1,bench_search_cycles,274
mimo_dec_1g1,cell_area_um2,7199.41
mimo_dec_1g1,core_area_um2,62349
mimo_dec_1g1,die_area_um2,63462.7
mimo_dec_1g1,die_aspect,1.59837
mimo_dec_1g1,excepted_endpoints,114
mimo_dec_1g1,exceptions,20
mimo_dec_1g1,hold_slack_ns,0.003924
mimo_dec_1g1,logic_power_mw,29.7132
mimo_dec_1g1,max_delays_ns,10.909
mimo_dec_1g1,period_ns,0.909
mimo_dec_1g1,power_mw,88.7905
mimo_dec_1g1,setup_slack_ns,0.008439
mimo_dec_1g1,synth_cells,39209
mimo_dec_1g1,timed_endpoints,39644
mimo_dec_1g1,wire_length_um,659454
