# Sefton-CCLM

Sefton-CCLM is the cross-component linear-model (CCLM) chroma search of a 4K60 VVC intra encoder, implemented in ASAP7 for a 1.1 GHz core clock (909 ps at SS, 0.63 V, 100 C). For every 16x16 chroma block it fits the CCLM, CCLM-left and CCLM-top models for Cb and Cr, scores them by Hadamard SATD, and runs the winner through a 16-point DCT-II, quantization, the inverse transform and reconstruction. The top level `sefton_cclm` holds four hardened lanes `cclm_lane`, a 2048x39 above-line memory with SECDED, the wavefront dispatcher, the spine and an AXI4-Lite register block on a half-rate clock.

<img src="runs/top-23-route.png" alt="routed top" width="240">

The picture is the routed top (run top-23), 329.1 x 539.5 um, with the lanes drawn as their abstracts on either side of the spine and the above-line memory in the spine. The router left no violation.

**Status: not signed off.** The RTL is frozen at ced6ddb, with three changes since for a report or a failing run (cbc3184, an assertion, 4be46f7, the above-line arbiter, and 6e1ab4e, the registered flags of the dispatcher's counters), and the lane's outline is fixed at 135.54 x 248.67 um. Both levels are routed, merged to GDS and signed off once, before any ECO round (the top without its DRC deck): the lane as lane-16 (every memory upright, the route capped after the router's iteration 4 with 18 open violations) and the top as top-23 (a spine of 58 um, review row F16, built on lane-16's routed views and routed clean). Neither sign-off passes: the lane is open on its size, its router's open violations (13 routing markers, 1 LVS short), setup -74.1 ps at SS, hold -10.1 ps at FF, slew and clock slew, and the top on setup -52.2 ps at SS, hold -8.0 ps at FF in func and -17.2 ps in scan_shift, slew, a VDD drop of 4.57% on the first row at its clock pins, the lockup latches' scan inputs in the equivalence and rtl checks, and the lane's own verdict (signoff/pending). The top's DRC deck has never finished (stopped on top-23 after cutting the die into 368 windows). The top was routed with the floorplan of 78c7c7c. The floorplan and tree stage committed since (7db92a0, 2de2242, and the lockup latches' clock and spread chains of f312343, review row F17) routed clean as top-26, whose partial sign-off (ir, slack, clocks, electrical, LVS, routing) reads setup -56.3 ps, hold -20.0 ps at FF on the chroma input's skid registers, and VDD 4.11% at the top trunk's first buffer on the first row; `build/sefton_cclm` holds top-26's database since. The figures below are those of lane-16 and top-23 unless another run is named.

## Targets and measured results

Figures come from the commits and runs named in each row. Runs are recorded in `runs/`, whose table `runs/runs.csv` lists every run. Figures that involve a lane inside the top rest on the placed lane's views with an ideal clock and are estimates.

| target | specification | measured | source |
|---|---|---|---|
| throughput | at most 640 cycles per Cb/Cr pair per lane | 599.8 (lane testbench), 602.7 (top testbench, slowest lane with all four lanes busy) | workload runs at b4aad14 (lane) and 0240d56 (top, runs/bench-02) |
| recon-to-fit loop | at most 13 cycles | 12 (RTL assertions, and 10 register stages plus 2 shared-datapath cycles counted on the placed netlist) | lane RTL, `scripts/check_latency.py` on lane-05 |
| spine latency, each way | at most 5 cycles | 4 for lanes 0 and 2, 5 for lanes 1 and 3 (RTL assertions and the netlist count) | top RTL, `scripts/check_latency.py` on top-03 |
| setup at SS, lane | WNS 0 at sign-off; within 45 ps after placement | -26.0 ps after detailed placement (lane-09); -17.8 ps after the tree and its repair, -96.4 ps on the global route, and -74.1 ps at sign-off on the routed lane before any ECO round (101 endpoints, into transpose B's write data); lane-15 read -88.4 ps at sign-off | lane-09 at 31de063, lane-16 |
| setup at SS, top | as above | -191.2 ps after detailed placement on the first arbiter (top-07), -313.3 ps at sign-off on the routed top of top-15; with the arbiter behind registers (4be46f7) -17.4 ps after detailed placement (top-16); on the 58 um spine and lane-16's routed views -21.6 ps after the tree stage, -40.5 ps after the global-route repair (the lanes' `scan_in` behind the lockup latches) and -52.2 ps at sign-off on the routed top before any ECO round (63 endpoints, the coefficient collector's read pointer into the coefficient output register) | top-07, top-15, top-16, top-23 |
| hold at FF | 0 | lane -10.1 ps at sign-off on the routed lane before any ECO round (6 endpoints, into the first corner turn; lane-15 read -4.7 ps on 23); top -8.0 ps in func (108 endpoints, the south station into the coefficient collector's queue) and -17.2 ps in scan_shift (`axi_arvalid` into `axi_arready`) at sign-off on the routed top before any ECO round, against -114.4 ps on 3,281 endpoints in top-15 | lane-16, top-23 |
| lane size | about 26,000 cells planned; at most 78,000 synthesized cells (1.5 times the specification's 52,000) | 107,220 cells in the frozen RTL, 108,054 with the synthesis of 24c02b6, and 100,280 counted by sign-off on the routed lane (buffers and ties aside, lane-15); three attempts missed (transform rework from 131,375; adder mapping, lane-09; one horizontal engine for both directions, 99,929 cells, kept as a patch) | lane-09 at 31de063, runs/lane-size, runs/lane-size-3 |
| top size, own cells | about 12,000 planned; at most 36,000 synthesized | 33,876 cells; 34,201 with the arbiter of 4be46f7 | top synthesis at fdb44a3, top-16 |
| SLVT share per level | at most 32% | lane 17.9% of 112,674 cells on the routed lane; top 21.3% of 39,919 cells on the routed top | lane-16, top-23 (`scripts/check_slvt.py`) |
| lane utilization | 54% on the routed lane | 54.1% on the routed lane (52 to 56% accepted), before any ECO round; 54.2% in lane-15 | lane-16 (`scripts/check_utilization.py`) |
| channels between lanes | at most 12 um | 10.002 um | top-23 (`make checks`) |
| top outline | near 1.7:1 | 329.1 x 539.5 um, 1.64, with the spine widened from 46 to 58 um after RTL freeze (review row F16); 317.1 x 539.5 um, 1.70, before | top-23, top-07 |
| pin order | as doc/pinlist.csv | 542 pins in order on the south edge of the routed top | top-23 (`make checks`) |
| global routing | no overflow | lane 0 (lane-15, lane-16); top 0 on the 58 um spine after one extra iteration (top-23 to top-25), where top-21 on the 46 um spine overflowed below the above-line memory (9,938 after 20 extra iterations, stopped) | lane-16, top-21, top-23 |
| scan shift through every chain | passes | passes at both levels on the routed netlists: the lane's four chains of 4,037 and 4,038 flops, and the top's chains 0 to 3 through the four lanes and three lockup latches each to their end registers (16,149 and 16,153 cycles) and its own chains 4 and 5 (6,644 and 6,645 flops) | `make scan-sim` on lane-16 and top-23 |
| four-state simulation after reset | no control output unknown | passes at both levels on the routed netlists | `make four-state` on lane-16 and top-23 |
| flat timing over both levels | every lane port on its budget in all four placements | on extracted parasitics of lane-16 and top-23 before any ECO round, propagated clocks: every functional path across a lane edge meets setup at SS except the lanes' `scan_in` from the late lockup latches; 475 port figures miss their budgets, `scan_in` in func (up to 186 ps over at SS) and the hold of the lanes' outputs outside the lane (up to -35.6 ps at FF); inside the lane setup -74.1 ps at SS and hold -10.1 ps. The earlier runs flat-01 and flat-02 (top-15 with lane-12 and lane-15) derived the budgets per port group (a874810, doc/integration.rst) | flat-03 |
| static IR drop | 3% per rail (1.0% lane, 2.0% top) | lane 0.63% on VDD and 0.72% on VSS at sign-off; top 4.57% on VDD at sign-off (1.41% on VSS), 145 of the 147 nodes over 2% on the first row at the clock pins and the others at the pins of `u_lane1` and `u_lane0` (2.12% and 2.08%); summed 5.21% on VDD, over the 3%, and 2.12% on VSS (`scripts/check_ir_sum.py`) | lane-16, top-23 |
| detailed routing, DRC, LVS, antennas | clean | lane routed through five router iterations, capped after iteration 4 with 18 open violations (3 h 54 min at 14 threads, 44.4 GB); at its sign-off the routing check has 13 markers and LVS 1 short from them, and the DRC deck finds no marker on the 73 of 364 windows it judges (lane-15: 4,327 markers, 109 shorts, 35 deck markers); top routed clean in seven iterations (58 min at 10 threads, 25.2 GB), and its routing check and LVS pass at sign-off; the top's DRC deck was not run; the kit has no antenna rules | lane-16, top-23 |

## What is closed and what is open

Closed at this commit:
- The specification (doc/plan.rst), the interface specification (doc/interface.rst), the review table (doc/design_review.rst), integration notes (doc/integration.rst) and the top floorplan reference (doc/top_floorplan.rst).
- A bit-exact Python reference model (model/) and the testbench vectors it writes (tests/cases/).
- The whole RTL at full size, both levels, with the project's own register-file and memory models. The RTL is frozen at ced6ddb, whose last changes end scan chains 0 to 3 at a register in the south band and give each lane its own reset register (review rows F11 and F12).
- The lane's outline, 135.54 x 248.67 um, derived for 54% routed utilization from the growth measured on earlier passes (flow/cclm_lane/config.mk, doc/plan.rst), and the top's 317.1 x 539.5 um that follows from it.
- Self-checking testbenches of the lane (ten runs) and the top (seven runs, whose sustained workload keeps all four lanes busy at once), and a unit testbench of the transform. Coverage is 99.1% of lines and 98.4% of branches at the lane and 99.6% and 99.1% at the top (0240d56), and is part of CI. The mutant check passes at both levels, the lane with 29 of 30 and 19 of 20 at a4b4c91 and the top with 28 of 30 and 18 of 20 at b4aad14 (runs/mutants-01).
- Constraints by level and mode (sdc/), a make-driven flow on the OpenROAD flow scripts with the project's own floorplan, pin, grid, scan, lockup-latch, clock and ECO scripts (flow/), and the pin list (doc/pinlist.csv) generated by scripts/gen_pinlist.py. The top has its own clock tree below a trunk, balanced to the lanes' own insertion delay at both corners with `aclk` within 5.1 ps of `clk` (top-11), and its global route has no overflow (top-11).
- Both levels routed, with GDS, and signed off once on the frozen RTL with its later changes, before any ECO round and the top without its DRC deck: the lane as lane-16 (five router iterations, 18 open violations; 21 checks pass, among them equivalence, crossings, gatesim, rtl, ir, mutants and, for the first time, the DRC deck on the windows it judges), with its extraction and per-corner views (`make lane-abstract`, one corner a run), and the top as top-23 on those views (routed clean; 18 checks pass, and the routing check, LVS, port register skew and the macro check now pass as well). The earlier pass of lane-15 and top-15 is kept in its run records. What fails stands in signoff/pending and below.
- Flat timing over both levels on extracted parasitics, each lane copy with its own SPEF, at SS and FF in both modes (flat-01), before any ECO round.
- The gate-level runs: the collision check moved from the memory models into the register-file wrappers, armed after the first reset like the other RTL assertions (cbc3184, an assertion-only RTL change made for the failing runs), and the lane's 20 runs and the top's synthesized netlist now pass from every start (gatesim-01).
- The rtl check's 1,572 register differences on the lane were names that synthesis moved, not a mismatch (rtl-01): lockstep simulation found no output difference, the flow now maps register arrays before Yosys widens them (24c02b6), and the check passes 7 of 7 on a floorplanned netlist of that flow.
- A balancing step for the lane's clock tree (flow/cclm_lane/balance.tcl, 5dbd8c2): register arrivals within 33 ps at SS (112.3 before, clock-01), and in the routed lane of lane-15 the clocks check passes its port register skew, which failed at 65.3 ps in lane-12.
- Scan chains stitched again along the finished clock tree (flow/lib/scan.tcl, 485bf7d), so that a shift path stays on one leaf or crosses to a neighbouring one: the lane's tree stage inserts 4,464 hold buffers instead of 11,898, and the routed lane misses hold by 7.0 ps at most (lane-15). The top's tree stage calls it too for chains 4 and 5 (cb95c62), where it removed 7,241 of 8,760 hold buffers on top-15's database, and restitched 13,289 flops in top-18.
- The above-line arbiter moved behind registers (4be46f7, review row F13, an RTL change after freeze for the top's sign-off timing report): the top places at -17.4 ps at SS (top-16), within the 45 ps that placement is held to, against -368.8 ps for the RTL before it; the top testbench, coverage and mutants pass as before. A read of the above-line memory is answered in 6 cycles instead of 5.
- The lane's port budgets, one per port group, derived from flat timing (flat-01) and written into sdc/cclm_lane_func.sdc, signoff/cclm_lane.toml and doc/integration.rst (a874810). The routed lane of lane-15 was repaired against them from its tree stage on. The scan ports have budgets of their own in both modes (1329e7a), derived from the lockup latches' timing and flat-02, which the routed lane of lane-15 meets on every scan port (worst setup 16.1 ps, worst hold 27.1 ps); flat timing now holds a lane output into a latch to the latch's closing edge (7323563).
- The lane's floorplan stands every memory upright with its pins facing east (review row F14, 71046dc): in lane-15 the two memories turned on their side had their M4 pins in one row along a horizontal edge, no track through any of their 208 signal pins (DRT-0419), and about 2,000 of the router's 4,939 open violations along those edges. The floorplan check takes the new orientations and fails lane-15's placement on both.
- The top's tree stage on lane-15's views (top-17, top-18): the restitch finds a chain's last flop through buffers that it shares with functional loads (a317ffa), the `aclk` chain's first round aims 40 ps short (b666a47) so that the second, which can only add delay, lands `aclk` 2.6 ps after `clk` at SS and 7.7 ps at FF (65.4 and 63.5 ps in top-17), and the dispatcher's counters count from registered flags (6e1ab4e, review row F15).
- Hold repair at both levels uses the kit's delay cells, which the platform bars, for its own call alone (b826e28, d3f13c1, 1fd6b25): on top-18's tree database a pass with BUFx2 alone stopped at -9.3 ps after 1,023 cells, and one with the delay cells met the margin with 660. The ECO sessions now bar the flow's cells as its stages do; before 1fd6b25 they barred none. The top's repair after global routing is a hook of its own with bounded steps, which has not yet run to its end (runs/top-19).
- The top's taps hang on a trunk of their own behind one chain that every top group shares (412cc18), so paths between top groups part below it: the tree stage's hold endpoints fell from 5,556 to 2,483 and its setup TNS from -5.13 to -1.48 ns (top-19, top-20, on the views of lane-16's global route). The first balancing round aims 40 ps short (top-21).
- The spine is 58 um wide (review row F16, 78c7c7c and 7db92a0), so the strips beside the above-line memory hold rows of 14.796 um: the top's global route has no overflow after one extra iteration in top-23 to top-25, where top-21 on the 46 um spine overflowed below the memory. The floorplan check's strip rows item fails top-21's floorplan. The leaves of the top's own tree are cut at a gap of over 20 um on either axis, so that none serves both strips.
- The `aclk` chain sizes its last hop for the wire back to the tree (2de2242): a second round with one whole hop had left `aclk` 62.9 ps after `clk` at SS (top-24), and lands it 5.8 ps before with the change (top-25).
- The project's own checks: SLVT share, lane utilization, channels, pin order, register-stage latencies and the IR sum (`make checks`, each shown failing on a doctored input by `make checks-doctored`), the scan shift and four-state simulations (`make scan-sim`, `make four-state`, shown failing by `make scan-doctored`), flat timing over both levels (`make flat-timing`), and `make signoff`, which chains the rebuild, sign-off and all of these.

Open:
- The lane's ECO round has not run through (runs/lane-16). Its first two attempts stopped on faults of the script, fixed in 0f2887e (no wire RC in the session, router options it no longer takes). The third repaired the lane (setup +0.1 ps and hold +10.5 ps on the repair's own estimate, 534 hold buffers, 6 scan ports buffered, 8 memory clock leaves upsized, 3,140 nets to route again) and was stopped in the router, which ran slower than the whole lane's route (5 minutes for 10% of its first iteration at 10 threads, 19 GB), to give the machine to the top's route. Run again at 8 threads after that route, the router reached 20% of its first iteration in 14 minutes at 31.2 GB, about 3.5 times slower than the whole lane's route and 1.5 times its memory, and was stopped before its peak passed the machine's 47 GB. Whether it kept the unchanged nets' wires is not known. The round's repair times the nets that it changes without wire (`EST-0027`). It must run alone at the start of a session.
- Lane sign-off misses on lane-16 before any ECO round (signoff/pending): setup -74.1 ps at SS (101 endpoints, transpose B's write data), hold -10.1 ps at FF (6 endpoints), 27 pins over the slew limit at SS, scan_in[0] and [1] and scan_out[0] to [3] with no port buffer, 8 register clock pins over 60 ps of slew at TT (81.8 ps, u_downsample), the router's 18 open violations (13 routing markers, 1 LVS short joining VDD and two nets) and the size limit. The ECO script now upsizes every clock leaf over 60 ps at SS as well (881ab2b).
- Top sign-off misses on top-23 before any ECO round (signoff/pending): setup -52.2 ps at SS (63 endpoints), hold -8.0 ps at FF in func and -17.2 ps in scan_shift, 60 pins over the slew limit at SS and scan_out[4] without a port buffer, the lanes' 12 scan inputs behind the lockup latches in the equivalence and rtl checks (where rtl also leaves 168 registers undecided, the above-line memory's error counters among them), the lane's own verdict (levels), and the VDD drop. The top's ECO round has not run, and its DRC deck was not run.
- The top's VDD drop is 4.57% against its 2.0% share on the first row at the `clk` and `aclk` pins (top-23), so the IR sum misses too (5.21% on VDD). Spreading the chains' stacked stages (f312343) took it to 4.11% in top-26, where the worst node is the top trunk's first buffer: it and the trunk's root buffer still stand on the first row at the `clk` pin and drive the whole tree. They must stand higher in the band; no run has tried it. The lane pins of `u_lane1` and `u_lane0` read 2.12% and 2.08% in top-23.
- The lockup latches open on the falling edge of `clk`, and a stacked BUFx12 of the top's chains takes about 27 ps on a falling edge at SS against 22.5 ps on a rising one, so in top-23 they opened 92 to 117 ps after their registers' edge plus half a period and the lanes' `scan_in` missed setup in func. Since f312343 and f03b441 (review row F17) each latch hangs on an ungated clock net whose falling edge, with the wire to the latch, arrives nearest the registers' mean rising arrival: setup after the global-route repair went from -38.0 ps (top-25) to -0.03 ps (top-26, the worst now a `scan_in` fed from the top's pin), but hold at the chroma input's skid registers got worse (-8.1 against -1.1 ps after the hook, -20.6 ps after the tree stage of top-27), for a cause not traced. Neither change has been signed off.
- Port paths at the top are timed from a reference register whose clock path earns no common-path credit, so the derating takes about 60 ps at FF and 95 ps at SS from every port's window on a tree of about 830 ps. The chroma input's skid registers are at the edge of it (hold -1.1 ps after the global-route repair of top-25, setup misses at placement).
- top-23 was routed on the floorplan of 78c7c7c and the tree stage before 2de2242. top-26, with the committed floorplan and the tree stage of f312343, is routed clean but only part of its sign-off ran (runs/top-23); the latch choice after review (f03b441) was taken through the tree stage only (top-27). The top's DRC deck has never finished: on top-23 it cut the die into 368 windows in 34 minutes and was stopped after starting the first five.
- Flat timing over both levels (flat-03, lane-16 in top-23) fails on 475 port figures: the lanes' `scan_in` in func behind the lockup latches, which the tree stage of f312343 and f03b441 answers but no routed top with it has been timed flat, and the hold of the lanes' outputs outside the lane, up to -35.6 ps at FF on `above_req`, `coeff_out`, `recon_out` and `result_out`, where the lane's budget leaves the outside part nothing (signoff/pending).
- CI takes 20.6 to 31.8 minutes on a clean clone (1,234 s at a70d665, 1,898 s at f8e0176, 1,577 s at 711a05d, 1,312 s at 4be46f7, 1,796 s at 1329e7a, 1,244 s at 19da4cc, 1,529 s at d2944dc), depending on what shares the machine, against the 20 minutes aimed at. The lane's synthesis and placement lie on its critical path.
- The lane is over its cell limit (107,220 against 78,000, 108,054 with the synthesis of 24c02b6, and 100,280 as sign-off counts them on the routed lane of lane-15; signoff/pending), and the limit stands as missed after three attempts: the transform's rework (runs/lane-size), the adder mapping (lane-09) and one horizontal engine shared by the forward and inverse passes (runs/lane-size-3). The best of them, 99,929 cells with placement at -9.3 ps, is still 28% over and is kept as a patch that the frozen RTL does not carry. The transform's three engines, quantizers and corner turns alone hold about 60,000 cells at four samples per cycle.
- Mutant survivors (runs/mutants-01): lane 2 and top 4. Four of them change no output, by the arguments in the run record: the inverted sign carry of the inverse vertical engine cancels over a vector's four phases, the scorer's residual start stuck at 1 fills the first-flag queue with the flag of the block last scored, which is the right one whenever a block's first coefficient beat leaves, the register-file read flag stuck at 1 loads data that no reader takes, and the dispatcher's `slot_last_bx` loaded in reset is rewritten before it is read. The recon collector's inverted block flag moves only the cycle in which an input beat is taken, which no data check sees. The downsampler's line flag stuck at 1 is caught by the lane testbench, but the top case that reaches it in lane 1 would take about 96,000 more cycles.
- The lane and top testbenches took 28.2 to 29.1 s together, one run after another at a load of 11.2 to 11.9 (6.6 to 6.8 s and 21.5 to 22.4 s), where the same programs took 47.6 to 57.6 s on the machine of runs/mutants-01, so whether they stay under the 40 s aimed at depends on the machine's state. A top cycle costs 0.08 to 0.14 ms, set by the RTL, and no run could be shortened without losing a check (runs/bench-02).
- Tests still partial: no testbench run at `SCORE_WIDTH` 8 (R13 rests on run lane-width).
- Near copies still to merge: the two register-file wrappers and their memory models, the quantizer's and dequantizer's carry-save rows, the benches' random, verdict and file-reading routines, and the block that arms the RTL assertions after the first long reset (ten RTL units, and the two register-file wrappers since cbc3184). They were left at RTL freeze, because a change would move the mutant draw and the lane's netlist. The net rename of the top's final database (flow/sefton_cclm/unique_names.tcl) repeats the one in flow/flat/parasitics.tcl.

## Tools

The project needs these installed tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and the OpenROAD flow scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, OpenSTA, KLayout, Python 3 with NumPy, and pytest (installed by `.ci/run`).

## Use

The test command is `make ci`. It runs the model's tests, the transform's unit bench, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane flow through global placement with its gate (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the floorplan check, and `signoff run --early` on the placed lane and on the top's synthesized netlist. On a clean clone with an empty home folder it took 1,234 s at a70d665 (9 steps passed), just over the 20 minutes aimed at, with the top's sign-off and DRC runs beside it, 1,577 s at 711a05d beside the lane's sign-off run, 1,312 s at 4be46f7 (9 steps passed), 1,796 s at 1329e7a (9 steps passed) beside the lane's router at 12 threads, 1,244 s at 19da4cc (9 steps passed) beside the lane's final report and view sessions, and 1,529 s at d2944dc (9 steps passed) beside the top's sign-off run and flat timing. The lane's synthesis, global placement and gate take most of it (1,088 s at a70d665).

Other targets: `make synth|floorplan|gplace|place|cts|groute|route|final|eco|lane-abstract` for the lane, `make top-place|top-final|top-eco|top-check|top-timing|top-signoff` for the top, `make checks`, `make scan-sim|four-state LEVEL=...`, `make flat-timing`, `make signoff` (hours, outside CI), `make cases` (regenerates tests/cases/) and `make pinlist`.

`build/` holds every generated file and is never committed.
