name,figure,value
mimo_dec,bench_rangebin_cycles,512
mimo_dec,bench_search_cycles,274
mimo_dec,cell_area_um2,6698.62
mimo_dec,core_area_um2,62349
mimo_dec,die_area_um2,63462.7
mimo_dec,die_aspect,1.59837
mimo_dec,excepted_endpoints,110
mimo_dec,exceptions,16
mimo_dec,hold_slack_ns,0.009698
mimo_dec,logic_power_mw,26.0585
mimo_dec,max_delays_ns,11
mimo_dec,period_ns,1
mimo_dec,power_mw,79.8869
mimo_dec,setup_slack_ns,0.041913
mimo_dec,synth_cells,35050
mimo_dec,timed_endpoints,39644
mimo_dec,wire_length_um,646822
