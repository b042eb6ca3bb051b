run,level,commit,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),utilization (%)
lane-00,cclm_lane,2463308,global placement,,,,,,,21.3
lane-01,cclm_lane,1ea8ef9,synthesis,,,,,,19102,193
lane-02,cclm_lane,1ea8ef9,detailed placement,-75.3,-10109.2,-6.0,0.098,,20239,53.0
lane-03,cclm_lane,d6ccf9a,macro placement,,,,,,18181,184
top-00,sefton_cclm,39383ff,global placement,-241.7,-7626.1,-5.0,0.0995,,7311,82.9
lane-04,cclm_lane,f8a0648,detailed placement,-25.4,-406.6,-6.1,,,19153,49.0
top-01,sefton_cclm,31cf705,global placement,-88.2,-2612.1,3.7,0.0983,,7346,82.9
top-02,sefton_cclm,043725d,global placement,-2095.5,-1221173.5,7.8,0.0993,,7629,86.0
lane-05,cclm_lane,1f275cd,clock tree,-1.2,-2.2,14.7,,,18534,46.4
top-03,sefton_cclm,8381380,detailed placement,-80.4,-589.0,15.0,0.190,,7096,86.1
lane-06,cclm_lane,1f275cd,global routing,-36.0,-318.5,14.2,0,,18587,46.5
top-04,sefton_cclm,88a647b,clock tree,-687.0,-704813.8,-866.1,,,7731,86.4
top-05,sefton_cclm,63bb521,global route (congestion),,,,114,,7731,86.4
lane-07,cclm_lane,33893a8,detailed placement,-52.6,-4195.8,-5.0,,,15288,39.0
lane-08,cclm_lane,b3690d2,detailed placement,-4.5,-15.9,-4.0,,,15134,38.7
top-06,sefton_cclm,3832bdd,clock tree (own trunk),-313.3,-1169175.0,-405.6,,,,
lane-09,cclm_lane,31de063,detailed placement,-26.0,-60.8,-7.7,,,15238,50.9
top-07,sefton_cclm,11812a6,detailed placement,-191.2,-6810.6,-8.9,0,,7179,85.1
lane-10,cclm_lane,31de063,global route (no repair),-37.1,-4585.7,-55.3,0,,16716,55.3
top-08,sefton_cclm,a60ab9a,clock tree,-124.3,-3214.2,-53.2,,,8446,85.8
top-09,sefton_cclm,dc35535,global route (no repair),,,,0,,8446,85.8
lane-11,cclm_lane,31de063,detailed route (stopped in iteration 2),,,,,30654,16716,55.3
top-10,sefton_cclm,59e3e23,clock tree,-136.2,-11430.7,-41.1,,,8447,85.8
top-11,sefton_cclm,0ae491e,global route (no repair),-175.1,-8563.7,-92.6,0,,8536,85.9
lane-size-3,cclm_lane,31de063 with runs/lane-size-3.patch,detailed placement,-9.3,-9.3,-6.6,,,14277,48.0
top-12,sefton_cclm,0ae491e,detailed route (stopped in iteration 0 for memory),,,,,,8536,85.9
top-13,sefton_cclm,0ae491e with clock wire on M4 and M5,global route (no repair),-158.3,-8530.6,-78.4,0,,,
lane-12,cclm_lane,31de063,detailed route (first iteration only) and full sign-off,-47.3,-617.5,-50.3,0,27180,16716,55.3
top-14,sefton_cclm,0ae491e,detailed route (first iteration; stopped in the second for memory),,,,,15901,8536,85.9
lane-13,cclm_lane,8769304,detailed route (stopped at 80% of the first iteration),-74.0,-6882.4,-94.2,0,13908,16750,55.0
flat-01,both,bc0f3c0,flat timing on extracted parasitics (top-15 with four copies of lane-12),-313.3,-62475.3,-117.3,,,,
top-15,sefton_cclm,0ae491e,detailed route (five iterations) fill and GDS,,,,0,6,8536,85.9
lane-14,cclm_lane,f8e0176,clock tree (balanced),-16.8,-3224.5,-39.8,,,16874,55.4
lane-15,cclm_lane,cb95c62,detailed route (two iterations) fill GDS and sign-off,-88.4,-985.7,-7.0,0,4939,16219,54.2
top-16,sefton_cclm,4be46f7,detailed placement (lane-12 views),-17.4,-107.7,-11.0,,,,85
flat-02,both,2dda558,flat timing on extracted parasitics (top-15 with four copies of lane-15),-313.3,-75764.8,-117.3,,,,
top-17,sefton_cclm,71046dc,clock tree (lane-15 views; stopped in global route),-92.0,-1156.8,-31.8,,,,
top-18,sefton_cclm,6e1ab4e,global route (lane-15 views; hold repair stopped and no database),-4.6,-4.6,-33.8,0,,,
lane-16,cclm_lane,375c1ea,final (routed; capped after iteration 4 at 14 threads; the first attempt uncapped at 12 threads was lost at the session end; view sessions on extracted parasitics),-74.1,,-10.1,0,18,,54.1
top-19,sefton_cclm,b826e28,clock tree (lane-16 global-route views; stopped in global route),-93.9,-5132.3,-25.5,,,,
top-20,sefton_cclm,412cc18,clock tree (lane-16 global-route views; top trunk with the first round at the full gap; stopped in global route),-68.6,-1477.1,-16.0,,,,
top-21,sefton_cclm,412cc18,clock tree (lane-16 global-route views; top trunk; global route stopped with overflow 9938 in its 20th extra iteration),-72.1,-1538.7,-19.7,9938,,,
top-23,sefton_cclm,78c7c7c,sign-off run without its DRC deck (lane-16 routed views; spine 58 um; routed clean in 7 iterations at 10 threads; no ECO round),-52.2,-774.5,-17.2,0,0,,
top-24,sefton_cclm,7db92a0,global route (lane-16 routed views; spine 58 um without rows across the channels; aclk 62.9 ps after clk; not routed),-38.1,,-5.9,0,,,
top-25,sefton_cclm,2de2242,global route (top-24's placement; aclk chain with its odd hop halved; not routed),-38.0,,-1.1,0,,,
lane-16-eco,cclm_lane,881ab2b,ECO repair only (router stopped three times in its first iteration or pin access; 31.2 GB at 20% of the first iteration at 8 threads; no database),,,,,,,
top-26,sefton_cclm,f312343,routed clean and part of its sign-off (top-25's placement; lockup latches on their falling edge; chains spread; ir slack clocks electrical lvs routing only),-56.3,-1178.0,-20.0,0,0,,
top-27,sefton_cclm,f03b441,clock tree (top-25's placement; the latch choice after review; not taken further),0.0,,-20.6,,,,
lane-17,cclm_lane,d803876,first ECO round on lane-16 (routed nets held; 198 nets routed again) and full sign-off,-21.2,-93.1,-4.7,,93,,54.2
top-28,sefton_cclm,010115d,routed clean and signed off without the DRC deck (core three rows clear of the south edge; lane-16 views for the route and lane-17 views at sign-off; ECO round stopped before its route),-25.5,-608.4,-12.6,0,0,,
lane-18,cclm_lane,5a68295,second ECO round on lane-17 (repair session done; incremental route pass left 2699 violations; stopped in its first DRC pass without a database),,,,,2699,,
top-29,sefton_cclm,5a68295,ECO round on top-28 (repair session done; incremental route pass left 6888 violations; stopped for memory without a database),,,,,6888,,
lane-19,cclm_lane,7f7c995,ECO round on lane-17 (held nets near the routed ones as obstructions; 459 nets routed; first route pass and check; second pass stopped for a second round),-9.0,,-20.2,,13,,
lane-20,cclm_lane,b3d2eb8,second ECO round on lane-19 (repair session done: 3 leaves split and 40 hold cells; held route ended by the machine shutdown without a database),,,,,,,
flat-04,both,7f7c995,flat timing (top-28 with four copies of lane-17; parasitics written; timing sessions killed for memory),,,,,,,
lane-21,cclm_lane,89ac9d2,rebuilt lane (synthesis to global route; tree-stage repair spent on scan_en setup; detailed route stopped in its first iteration),-178.6,-34016.4,-5.6,0,14337,,
lane-22,cclm_lane,08919bd,final and full sign-off (lane-21 placement with the tree stage of 2c16b4b; second detailed route 3 h 10 min at 14 threads; the first was stopped in its fourth iteration),-76.7,-2141.0,-19.2,0,2,16276.9,54.4
lane-22-eco,cclm_lane,5f86bc8,ECO repair session on lane-22 only (wire estimate of the changed nets; no route; setup -49.6 ps and hold -13.6 ps on that estimate),-49.6,,-13.6,,,,
top-30,sefton_cclm,a484003,global route on lane-22 views (synthesis to global route at 6 to 10 threads; placement +21.1 ps on ideal clocks; tree stage: clk mean arrival 862.4 ps and aclk 876.1 ps at SS and hold -4.0 ps at the chroma skid registers; global route 621173 um with no overflow and its repair hook to its end in 29 minutes),-1.3,,-14.7,0,,,
lane-23,cclm_lane,609bbc7,detailed route (rebuilt from the committed files; placement -8.5 ps on ideal clocks; tree stage -14.0 ps and hold +14.7 ps; memory clocks within the registers' spread on the flow's estimates; set_routing_layers -clock M4-M6 changed nothing; first detailed route ended in iteration 3 by a session's stop; second from the same global route at 14 threads in 4 h 16 min: 27562 2859 1951 77 and 0 violations and 600754 um; final stage; make timing on the routed extraction; not yet signed off),-36.6,-940.2,-13.7,0,0,,
top-31,sefton_cclm,c9a2004,placement on lane-23 global-route views (RTL of 0545a8d; synthesis 34246 cells; floorplan check 20 of 20; ideal clocks -41.5 ps at the framing error counter; a tree stage on the same views repaired setup to -3.1 ps and left hold -30.2 ps at the chroma skid registers),-41.5,,,,,,
lane-24,cclm_lane,1ba00de,final and full sign-off (rebuilt from the committed files of 609bbc7 on a new machine with the counts of lane-23; detailed route 1 h 38 min at 14 threads; memory clocks within -9 to +18 ps of the registers mean on the extraction; ECO route session killed at 49 GB at 14 and 8 threads so no ECO round; sign-off FAIL on ir 1.26% and on the routing and lvs rows that nothing fails under any more),-36.6,-954.5,-13.7,0,0,16135.9,54.0
top-32,sefton_cclm,a478aa6,detailed route on lane-24 routed views (tree stage of a478aa6: input groups half a stage before the expected mean and aclk within 10 ps of clk; synthesis 34246 cells; floorplan check 20 of 20; global route 615671 um with no overflow; detailed route clean in seven iterations at 10 threads in 36 min and 530229 um; ECO repair session read setup -65.5 ps and hold -14.4 ps on the flow's extraction; its route cut off by the machine being replaced; not signed off),-65.5,,-14.4,0,0,,
lane-25,cclm_lane,9ae484c,final and full sign-off (rebuilt from the committed files of 609bbc7 on a machine of lane-23 speed; every printed figure equals lane-24: 3582 hold buffers and 801802 um after global route and 27562 2859 1951 77 and 0 violations and 600754 um after the detailed route at 14 threads in 3 h 51 min; final stage and views written with lane-23 worst slacks; no ECO round; sign-off in the next session OPEN on size and ir and slack and clocks and electrical as lane-24),-36.6,,-13.7,0,0,16135.9,54.0
top-33,sefton_cclm,fc13391,ECO round and sign-off on lane-25 routed views (every figure of top-32 through the detailed route: 615671 um global route with no overflow and 15585 to 0 violations and 530229 um; ECO route peak 43.2 GB; check after three routes setup -53.1 ps and hold -18.9 ps with 1 marker; sign-off FAIL on routing and lvs and parasitics: 116 open nets and 1 short left by the ECO round),-53.1,,-18.9,0,2,,
lane-26,cclm_lane,4b3fd45,detailed route stopped in its fourth iteration at the end of the session (second M5 strap set and repair hook after global route: 811042 um global route with no overflow and 2 cells at overflow 1 after the hook; 7 ports buffered and 17 clock drivers upsized and 408 hold buffers; worst slacks on the global-route estimate at SS; router violations 32024 4117 2941 and 818 at 90% of the fourth),-44.1,,2.7,2,,,
lane-27,cclm_lane,2d59c24,final and full sign-off (rebuilt on a new machine from the committed files of lane-26's flow; every figure of lane-26 through its third route iteration; router violations 32024 4117 2941 146 and 10 at the cap of five iterations in 2 h 2 min at 14 threads; route mend session stopped on DRT-1231; sign-off FAIL on routing and lvs with 9 markers and 2 shorts; ir 0.58% VDD and 0.64% VSS and electrical pass; open on size and slack and clocks),-46.7,-364.6,3.3,0,9,16202,54.1
top-34,sefton_cclm,2d59c24,final and sign-off without an ECO round on lane-27 routed views (rebuilt on a new machine; synthesis 34246 cells; tree mean arrival clk 860.1 ps; 619316 um global route with no overflow; router violations 15900 1945 1244 40 9 9 and 0 in 33 min at 8 threads and 533279 um; sign-off FAIL on electrical with 10 slew pins and 1 unbuffered port; routing and lvs and parasitics pass; open on slack and clocks port skew 71.5 ps and ir 2.12% and equiv and rtl and levels; IR sum with lane-27 2.71% VDD),-31.3,-239.5,-30.9,0,0,7887.1,
