name,figure,value
cclm_lane,bench_pair_cycles,599.8
cclm_lane,cell_area_um2,16602.6
cclm_lane,core_area_um2,33344.4
cclm_lane,die_area_um2,33704.7
cclm_lane,excepted_endpoints,0
cclm_lane,exceptions,3
cclm_lane,hold_slack_ns,-0.054424
cclm_lane,period_ns,0.909
cclm_lane,power_mw,96.6655
cclm_lane,setup_slack_ns,-0.047252
cclm_lane,synth_cells,107213
cclm_lane,timed_endpoints,66810
cclm_lane,wire_length_um,573328
