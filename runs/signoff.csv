name,figure,value
cclm_lane,bench_pair_cycles,599.8
cclm_lane,cell_area_um2,16202
cclm_lane,core_area_um2,33344.4
cclm_lane,die_area_um2,33704.7
cclm_lane,excepted_endpoints,0
cclm_lane,exceptions,3
cclm_lane,hold_slack_ns,0.003294
cclm_lane,period_ns,0.909
cclm_lane,power_mw,99.224
cclm_lane,setup_slack_ns,-0.046676
cclm_lane,synth_cells,108054
cclm_lane,timed_endpoints,66762
cclm_lane,wire_length_um,606432
sefton_cclm,bench_pair_cycles,602.7
sefton_cclm,bench_pair_cycles_lane0,600.8
sefton_cclm,bench_pair_cycles_lane1,601.5
sefton_cclm,bench_pair_cycles_lane2,602.7
sefton_cclm,cell_area_um2,7845.1
sefton_cclm,core_area_um2,177197
sefton_cclm,die_area_um2,177552
sefton_cclm,excepted_endpoints,4
sefton_cclm,exceptions,7
sefton_cclm,hold_slack_ns,-0.012645
sefton_cclm,max_delays_ns,2.727
sefton_cclm,period_ns,0.909
sefton_cclm,power_mw,425.54
sefton_cclm,setup_slack_ns,-0.025465
sefton_cclm,synth_cells,34212
sefton_cclm,timed_endpoints,55972
sefton_cclm,wire_length_um,539454
