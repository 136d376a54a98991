name,figure,value
trg_lane,bench_lane_words_per_cycle,1
trg_lane,bench_trigger_latency_cycles,11
trg_lane,cell_area_um2,4329.76
trg_lane,core_area_um2,12774.4
trg_lane,die_area_um2,12774.4
trg_lane,excepted_endpoints,0
trg_lane,exceptions,2
trg_lane,hold_slack_ns,0.008667
trg_lane,period_ns,1.25
trg_lane,power_mw,28.6928
trg_lane,setup_slack_ns,0.110716
trg_lane,synth_cells,31710
trg_lane,timed_endpoints,11559
trg_lane,wire_length_um,211133
trg_top,bench_lane_words_per_cycle,1
trg_top,bench_trigger_latency_cycles,11
trg_top,cell_area_um2,5835.67
trg_top,core_area_um2,151305
trg_top,die_area_um2,153586
trg_top,excepted_endpoints,8
trg_top,exceptions,6
trg_top,hold_slack_ns,0.003672
trg_top,max_delays_ns,1.25
trg_top,period_ns,1.25
trg_top,power_mw,242.309
trg_top,setup_slack_ns,0.001924
trg_top,synth_cells,32802
trg_top,timed_endpoints,31493
trg_top,wire_length_um,429260
