name,figure,value
lanark_atx,bench_lane_words_per_kcycle,1000
lanark_atx,bench_replay_latency_cycles,6
lanark_atx,cell_area_um2,15076.8
lanark_atx,core_area_um2,39032.7
lanark_atx,die_area_um2,39898.2
lanark_atx,excepted_endpoints,1342
lanark_atx,exceptions,17
lanark_atx,hold_slack_ns,0.008023
lanark_atx,max_delays_ns,1
lanark_atx,period_ns,1
lanark_atx,power_mw,94.3617
lanark_atx,setup_slack_ns,0.00998
lanark_atx,synth_cells,91572
lanark_atx,timed_endpoints,73367
lanark_atx,wire_length_um,775569
