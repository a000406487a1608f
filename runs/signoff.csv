name,figure,value
lanark_atx,bench_lane_words_per_kcycle,1000
lanark_atx,bench_replay_latency_cycles,6
lanark_atx,cell_area_um2,16084.6
lanark_atx,core_area_um2,39032.7
lanark_atx,die_area_um2,39898.2
lanark_atx,excepted_endpoints,1376
lanark_atx,exceptions,17
lanark_atx,hold_slack_ns,0.002429
lanark_atx,max_delays_ns,1
lanark_atx,period_ns,1
lanark_atx,power_mw,95.2008
lanark_atx,setup_slack_ns,0.008617
lanark_atx,synth_cells,97573
lanark_atx,timed_endpoints,77455
lanark_atx,wire_length_um,828616
