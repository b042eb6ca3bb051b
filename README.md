# Sefton-CCLM

Sefton-CCLM is the cross-component linear-model (CCLM) chroma search of a 4K60 VVC intra encoder, implemented in ASAP7 for a 1.1 GHz core clock (909 ps at SS, 0.63 V, 100 C). For every 16x16 chroma block it fits the CCLM, CCLM-left and CCLM-top models for Cb and Cr, scores them by Hadamard SATD, and runs the winner through a 16-point DCT-II, quantization, the inverse transform and reconstruction. The top level `sefton_cclm` holds four hardened lanes `cclm_lane`, a 2048x39 above-line memory with SECDED, the wavefront dispatcher, the spine and an AXI4-Lite register block on a half-rate clock.

<img src="runs/top-28-route.png" alt="routed top" width="240">

The picture is the routed top (run top-28), 329.1 x 539.5 um, with the lanes drawn as their abstracts on either side of the spine and the above-line memory in the spine. The router left no violation.

**Status: not signed off.** The RTL is frozen at ced6ddb, with three changes since for a report or a failing run (cbc3184, an assertion, 4be46f7, the above-line arbiter, and 6e1ab4e, the registered flags of the dispatcher's counters), and the lane's outline is fixed at 135.54 x 248.67 um. Both levels are routed, merged to GDS and signed off in full (the top without its DRC deck). The lane has had its first ECO round (lane-17, on lane-16's route): the round now routes only the nets that it changes, holding every other wire as it is (d803876), and took setup at SS from -74.1 to -21.2 ps, hold at FF from -10.1 to -4.7 ps and the slew misses from 27 to 8 pins, and buffered every port; but its new wires break the corner spacing rule against the held ones, so the routing check went from 13 to 93 markers and the DRC deck fails on three spacing rules. The round now holds the wires near the nets that it routes as obstructions, so that the router keeps the corner spacing to them, and routes the nets of each marker between two nets again (7f7c995). On lane-17 its first route pass (lane-19) routed 459 nets in 52 minutes and left 13 such markers, where lane-17 has 170 by the same count, at setup -9.0 ps and hold -20.2 ps at the sinks of a clock leaf that it split (the round's own figures; no sign-off has run on it). A second round on it (lane-20) was lost in its route when the machine was shut down, and the build area went with the machine, so no database of lane-16 to lane-20 or of top-28 is left. The lane was rebuilt from the committed files: the first attempt (lane-21) showed that the lane's tree stage spent its repair on the setup of `scan_en`, which functional timing holds at 0, and ended at -145.6 ps, and with that setup cut (2c16b4b) the same placement leaves the tree stage at -25.5 ps and the global route at -94.5 ps setup and -26.5 ps hold, as lane-16 did (lane-22), whose detailed route reached its fourth iteration (494 violations at 90%, against lane-16's 39 after it) and was stopped unfinished, so the rebuilt lane has no routed database yet. The top is top-28: the committed floorplan, in which the core keeps three rows clear of the south edge (010115d), and the committed tree stage, routed clean on lane-16's views and signed off on lane-17's. Its routing check and LVS pass, the VDD drop at the clock pins is gone (4.57% in top-23, 0.55% now), and it is open on setup -25.5 ps at SS, hold -12.6 ps at FF on the chroma input's skid registers, 14 slew pins and `scan_out[4]`'s port buffer, port register skew (82.0 ps at SS, which top-23 passed), a VDD drop of 2.13% at `u_lane1`'s pins against its 2.0% share, the lockup latches' scan inputs in the equivalence and rtl checks, and the lane's own verdict (signoff/pending). The top's ECO round (top-29) repaired but was stopped in its route (6,888 violations after the incremental pass), and has not run with the new route. The top's DRC deck has never finished (on top-28 it had judged about 272 of 368 windows at the shutdown). The figures below are those of lane-17 and top-28 unless another run is named.

## Targets and measured results

Figures come from the commits and runs named in each row. Runs are recorded in `runs/`, whose table `runs/runs.csv` lists every run. Figures that involve a lane inside the top rest on the placed lane's views with an ideal clock and are estimates.

| target | specification | measured | source |
|---|---|---|---|
| throughput | at most 640 cycles per Cb/Cr pair per lane | 599.8 (lane testbench), 602.7 (top testbench, slowest lane with all four lanes busy) | workload runs at b4aad14 (lane) and 0240d56 (top, runs/bench-02) |
| recon-to-fit loop | at most 13 cycles | 12 (RTL assertions, and 10 register stages plus 2 shared-datapath cycles counted on the placed netlist) | lane RTL, `scripts/check_latency.py` on lane-05 |
| spine latency, each way | at most 5 cycles | 4 for lanes 0 and 2, 5 for lanes 1 and 3 (RTL assertions and the netlist count) | top RTL, `scripts/check_latency.py` on top-03 |
| setup at SS, lane | WNS 0 at sign-off; within 45 ps after placement | -26.0 ps after detailed placement (lane-09); -17.8 ps after the tree and its repair, -96.4 ps on the global route, -74.1 ps at sign-off on the routed lane before any ECO round (lane-16, 101 endpoints), and -21.2 ps after the first ECO round (22 endpoints, the inverse vertical engine) | lane-09 at 31de063, lane-16, lane-17 |
| setup at SS, top | as above | -191.2 ps after detailed placement on the first arbiter (top-07), -313.3 ps at sign-off on the routed top of top-15; with the arbiter behind registers (4be46f7) -17.4 ps after detailed placement (top-16); on the 58 um spine and lane-16's routed views -21.6 ps after the tree stage, -40.5 ps after the global-route repair (the lanes' `scan_in` behind the lockup latches) and -52.2 ps at sign-off on the routed top before any ECO round (63 endpoints, the coefficient collector's read pointer into the coefficient output register); -25.5 ps at sign-off on top-28 (72 endpoints, the above-line memory's error counters) | top-07, top-15, top-16, top-23, top-28 |
| hold at FF | 0 | lane -10.1 ps at sign-off before any ECO round (lane-16, 6 endpoints) and -4.7 ps after the first (9 endpoints, into the read address of `u_cr_memory`); top -12.6 ps in both modes (157 endpoints, the worst at the chroma input's skid registers and 155 from the south station into the collectors' queues) at sign-off on top-28 before any ECO round, against -8.0 ps in func and -17.2 ps in scan_shift in top-23 and -114.4 ps on 3,281 endpoints in top-15 | lane-16, lane-17, top-23, top-28 |
| lane size | about 26,000 cells planned; at most 78,000 synthesized cells (1.5 times the specification's 52,000) | 107,220 cells in the frozen RTL, 108,054 with the synthesis of 24c02b6, and 100,280 counted by sign-off on the routed lane (buffers and ties aside, lane-15); three attempts missed (transform rework from 131,375; adder mapping, lane-09; one horizontal engine for both directions, 99,929 cells, kept as a patch) | lane-09 at 31de063, runs/lane-size, runs/lane-size-3 |
| top size, own cells | about 12,000 planned; at most 36,000 synthesized | 33,876 cells; 34,201 with the arbiter of 4be46f7 | top synthesis at fdb44a3, top-16 |
| SLVT share per level | at most 32% | lane 17.9% of 112,716 cells on the routed lane; top 21.7% of 40,044 cells on the routed top | lane-17, top-28 (`scripts/check_slvt.py`) |
| lane utilization | 54% on the routed lane | 54.2% on the routed lane after its first ECO round (52 to 56% accepted); 54.1% before it | lane-17, lane-16 (`scripts/check_utilization.py`) |
| channels between lanes | at most 12 um | 10.002 um | top-28 (`make checks`) |
| top outline | near 1.7:1 | 329.1 x 539.5 um, 1.64, with the spine widened from 46 to 58 um after RTL freeze (review row F16); 317.1 x 539.5 um, 1.70, before | top-23, top-07 |
| pin order | as doc/pinlist.csv | 542 pins in order on the south edge of the routed top | top-28 (`make checks`) |
| global routing | no overflow | lane 0 (lane-15, lane-16); top 0 on the 58 um spine after one extra iteration (top-23 to top-25, top-28), where top-21 on the 46 um spine overflowed below the above-line memory (9,938 after 20 extra iterations, stopped) | lane-16, top-21, top-23 |
| scan shift through every chain | passes | passes at both levels on the routed netlists: the lane's four chains of 4,037 and 4,038 flops, and the top's chains 0 to 3 through the four lanes and three lockup latches each to their end registers and its own chains 4 and 5 (6,644 and 6,645 flops) | `make scan-sim` on lane-17 and top-28 (lane-16 and top-23 before) |
| four-state simulation after reset | no control output unknown | passes at both levels on the routed netlists | `make four-state` on lane-17 and top-28 (lane-16 and top-23 before) |
| flat timing over both levels | every lane port on its budget in all four placements | on extracted parasitics of lane-16 and top-23 before any ECO round, propagated clocks: every functional path across a lane edge meets setup at SS except the lanes' `scan_in` from the late lockup latches; 475 port figures miss their budgets, `scan_in` in func (up to 186 ps over at SS) and the hold of the lanes' outputs outside the lane (up to -35.6 ps at FF); inside the lane setup -74.1 ps at SS and hold -10.1 ps. The earlier runs flat-01 and flat-02 (top-15 with lane-12 and lane-15) derived the budgets per port group (a874810, doc/integration.rst) | flat-03 |
| static IR drop | 3% per rail (1.0% lane, 2.0% top) | lane 0.63% on VDD and 0.72% on VSS at sign-off; top 2.13% on VDD at `u_lane1`'s pins (1.43% on VSS), where top-23 read 4.57% on the first row at the clock pins, now 0.55% since the core keeps three rows clear of the south edge; summed 2.75% on VDD and 2.14% on VSS, within the 3% (`scripts/check_ir_sum.py`; 5.21% on VDD with top-23) | lane-17, top-28 (its second sign-off run; the first counted no lane current) |
| detailed routing, DRC, LVS, antennas | clean | lane routed through five router iterations, capped after iteration 4 with 18 open violations (3 h 54 min at 14 threads, 44.4 GB); at its sign-off the routing check had 13 markers and LVS 1 short from them, and the DRC deck found no marker on the 73 of 364 windows it judges (lane-16). The ECO round's route (31 minutes, 26.4 GB) left 7 open violations, but sign-off finds 93 routing markers, 77 of them corner spacings between its new wires and the held ones, 1 LVS short, and 18 deck markers in M2.S.6, M3.S.6 and M4.S.2 (lane-17); top routed clean in seven iterations (66 min at 10 threads, 25.0 GB), and its routing check and LVS pass at sign-off (the second recorded run's routing check was killed for memory and passed when run again on its own); the top's DRC deck was not run; the kit has no antenna rules | lane-16, lane-17, top-28 |

## What is closed and what is open

Closed at this commit:
- The specification (doc/plan.rst), the interface specification (doc/interface.rst), the review table (doc/design_review.rst), integration notes (doc/integration.rst) and the top floorplan reference (doc/top_floorplan.rst).
- A bit-exact Python reference model (model/) and the testbench vectors it writes (tests/cases/).
- The whole RTL at full size, both levels, with the project's own register-file and memory models. The RTL is frozen at ced6ddb, whose last changes end scan chains 0 to 3 at a register in the south band and give each lane its own reset register (review rows F11 and F12).
- The lane's outline, 135.54 x 248.67 um, derived for 54% routed utilization from the growth measured on earlier passes (flow/cclm_lane/config.mk, doc/plan.rst), and the top's 317.1 x 539.5 um that follows from it.
- Self-checking testbenches of the lane (ten runs) and the top (seven runs, whose sustained workload keeps all four lanes busy at once), and a unit testbench of the transform. Coverage is 99.1% of lines and 98.4% of branches at the lane and 99.6% and 99.1% at the top (0240d56), and is part of CI. The mutant check passes at both levels, the lane with 29 of 30 and 19 of 20 at a4b4c91 and the top with 28 of 30 and 18 of 20 at b4aad14 (runs/mutants-01).
- Constraints by level and mode (sdc/), a make-driven flow on the OpenROAD flow scripts with the project's own floorplan, pin, grid, scan, lockup-latch, clock and ECO scripts (flow/), and the pin list (doc/pinlist.csv) generated by scripts/gen_pinlist.py. The top has its own clock tree below a trunk, balanced to the lanes' own insertion delay at both corners with `aclk` within 5.1 ps of `clk` (top-11), and its global route has no overflow (top-11).
- Both levels routed, with GDS, and signed off in full on the frozen RTL with its later changes, the top without its DRC deck: the lane as lane-16 (five router iterations, 18 open violations; 21 checks pass, among them equivalence, crossings, gatesim, rtl, ir, mutants and the DRC deck on the windows it judges) and again after its first ECO round as lane-17 (21 checks pass; see Open for what the round broke), each with its extraction and per-corner views (`make lane-abstract`, one corner a run), and the top as top-23 and as top-28 on the committed floorplan and tree stage (routed clean; 21 checks pass in top-28's first sign-off run, among them routing, LVS, the macro check and the lanes' `scan_in` behind the lockup latches of f312343 and f03b441, review row F17). The earlier passes are kept in their run records. What fails stands in signoff/pending and below.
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
- The top's first rows at the `clk` pin are on the grid (010115d, doc/top_floorplan.rst): pdngen stopped the VDD straps on M5 short of the control pins on the south edge, so the first VDD rail had no via over 54 um and the trunk's first buffers drew their current along it (4.57% in top-23, 4.11% in top-26). The core keeps three rows clear of the south edge, and top-28's cells there drop 0.55%; the top's worst VDD node is now at `u_lane1`'s pins (2.13%), and the IR sum passes (2.75% on VDD, 2.14% on VSS).
- ECO rounds are three sessions, repair, route and check (5a68295), because the memory of the router's checker and of its first pass is not given back within a session. The repair also upsizes drivers over 290 ps of slew, splits clock leaves that are at the largest buffer already, and puts a delay cell ahead of each hold endpoint with setup slack to spare. The check session runs the router's checker in eight strips and extracts the result; the strips ran on lane-17 (nine minutes, 27 GB), and lane-19's round reached its check session. The IR sum check fails where the top's power left the lanes out (0e9778e).
- The lane's tree stage cuts the setup of `scan_en` for its repair (2c16b4b), as the ECO sessions and the top's tree stage do: without it the repair of lane-21 chased every scan flop's SE pin and left -145.6 ps, and on the same placement it leaves -25.5 ps (lane-22). The top's ECO target stops after a repair without edits and fails unless its round passes, as the lane's does.
- The project's own checks: SLVT share, lane utilization, channels, pin order, register-stage latencies and the IR sum (`make checks`, each shown failing on a doctored input by `make checks-doctored`), the scan shift and four-state simulations (`make scan-sim`, `make four-state`, shown failing by `make scan-doctored`), flat timing over both levels (`make flat-timing`), and `make signoff`, which chains the rebuild, sign-off and all of these.

Open:
- The ECO round's route has not yet been signed off. Since 7f7c995 every routed net is held again for the route, its shapes within 1 um of the nets to route as obstructions and the rest as special wires, because the router keeps no corner spacing against special wires: on lane-17's database the 27 nets of 54 corner spacings, routed again with every other net as special wires, gave the same markers, and with their partners as obstructions 8 of the 54. The round routes the nets of the check's markers between two nets again, up to `ECO_PASSES` routes. Its first pass on lane-17 (lane-19) took 52 minutes and 37.9 GB at 11 threads for 459 nets and left 2 router violations and 13 markers between two nets in its own check, against 170 on lane-17 by the same count (93 at lane-17's sign-off). The router's checker in the route's own session found 1 marker where a session of its own found 13, so the check stays a session of its own. lane-17's round (held nets as special wires alone, d803876) and lane-18's incremental mode (2,699 violations after 70 minutes, 5a68295) are kept in their run records. The top's round (top-29) has not run with the new route. Since 70316a2 the repair also gives every net whose pins it changed a wire estimate (a single-trunk tree reduced to a pi model and Elmore delays at each corner), where such nets had been timed on their old extraction without the new pins or without wire; on the placed lane it reads load slews within 0.98 to 1.22 of the flow's own Steiner estimate on 543 nets, but no round has run with it yet.
- Lane sign-off misses on lane-17, after its first ECO round (signoff/pending): setup -21.2 ps at SS (22 endpoints, the inverse vertical engine and transpose B's write data), hold -4.7 ps at FF (9 endpoints, into `u_cr_memory`'s read address), 8 pins over the slew limit at SS, 9 register clock pins over 60 ps of slew at TT (80.5 ps; the round upsized the leaves over 60 ps at SS in its own session, and sign-off names others), the routing, LVS and DRC faults above, and the size limit. The round's repair estimated setup +0.1 ps and hold +8.1 ps with the nets it changed timed without wire. lane-19's round split the slow clock leaves that were BUFx24 already, but its repair times the new buffer's input net without wire, so the sinks behind it missed hold by 20.2 ps after the route. A second round that repaired them (3 leaves split again, 40 hold cells, -8.7 ps on its estimate) was lost in its route (lane-20).
- Top sign-off misses on top-28 before any ECO round (signoff/pending): setup -25.5 ps at SS (72 endpoints: 54 of the above-line memory's error registers, 7 of the chroma input's skid registers, the dispatcher's waiting queue and the collectors' read pointers), hold -12.6 ps at FF in both modes (157 endpoints: 155 from the south station into the result, reconstruction and coefficient collectors' queues, and the chroma input's skid registers, the worst), 14 pins over the slew limit at SS and `scan_out[4]` without a port buffer, port register skew 82.0 ps at SS against 45.5 ps on 89 of 602 port registers (top-23 passed at 28.3 ps; cause not traced), a VDD drop of 2.13% at `u_lane1`'s pins against the top's 2.0% share, the lanes' 12 scan inputs behind the lockup latches in the equivalence and rtl checks (where rtl also leaves 169 registers undecided, the above-line memory's error counters among them), and the lane's own verdict (levels). The first sign-off run started before lane-17's own run had finished, so its power and IR counted no lane current (0.56%); the second counted each lane's 99.45 mW, and its routing check was killed for memory while the lane's run shared the machine (the first run's had passed on the same database). The top's DRC deck was not run. The top's ECO repair (top-29) buffered the 7 ports, upsized 203 drivers over 290 ps and put delay cells ahead of 471 hold endpoints, leaving the 7 skid registers, which have no setup slack for one; its route has not finished.
- The top's grid feeds each lane through its M6 pins, and `u_lane1` and `u_lane0` read 2.13% and 2.09% on VDD with 99.45 mW a lane (top-28), over the top's 2.0% share though within the 3% summed with the lane's own 0.63%. No change to the grid over the lanes has been tried.
- The lockup latches open on the falling edge of `clk`; since f312343 and f03b441 (review row F17) each hangs on an ungated clock net whose falling edge arrives nearest its registers' mean rising arrival plus half a period (within 3 ps at SS in top-28), and the lanes' `scan_in` meet setup at sign-off on top-28. Hold at the chroma input's skid registers got worse with that change in top-26 (-20.0 ps) for a cause not traced; it is -12.6 ps in top-28.
- Port paths at the top are timed from a reference register whose clock path earns no common-path credit, so the derating takes about 60 ps at FF and 95 ps at SS from every port's window on a tree of about 830 ps. The chroma input's skid registers have no window left: on top-26's database a session with sign-off's extraction gives them +11.2 ps of setup at SS and -5.5 ps of hold at FF, so hold buffers there would cost setup one for one and more (runs/top-28), and the repairs after global routing and in the top's ECO found no room (RSZ-0064). At top-28's sign-off 7 of them miss setup at SS and one misses hold at FF by 12.6 ps.
- top-28 was routed on lane-16's views and signed off on lane-17's (their clock tree paths differ by under 2 ps). Its synthesis is top-21's, whose RTL and synthesis flow have not changed since. top-23 and top-26 are kept in their run records (runs/top-23).
- Flat timing over both levels (flat-03, lane-16 in top-23) fails on 475 port figures: the lanes' `scan_in` in func behind the lockup latches, which the tree stage of f312343 and f03b441 answers (top-28's sign-off meets them), and the hold of the lanes' outputs outside the lane, up to -35.6 ps at FF on `above_req`, `coeff_out`, `recon_out` and `result_out`, where the lane's budget leaves the outside part nothing (signoff/pending). Its run on top-28 with lane-17 (flat-04) wrote the parasitics, and its timing sessions were killed for memory beside the lane's ECO route.
- Global placement is timing-driven with `scan_en` free and its setup uncut (worst slack -640 ps in both timing-driven iterations of lane-21), so the net weights favour the scan enable tree; the tree stage cuts it since 2c16b4b, the placement stage not yet, since lane-22 keeps lane-21's placement (runs/lane-21).
- CI takes 20.6 to 31.8 minutes on a clean clone (1,234 s at a70d665, 1,898 s at f8e0176, 1,577 s at 711a05d, 1,312 s at 4be46f7, 1,796 s at 1329e7a, 1,244 s at 19da4cc, 1,529 s at d2944dc, 1,421 s at d803876, 1,334 s at 5483b31, 1,702 s at 20aedd0, 1,435 s at 82f0662), depending on what shares the machine, against the 20 minutes aimed at. The lane's synthesis and placement lie on its critical path.
- The lane is over its cell limit (107,220 against 78,000, 108,054 with the synthesis of 24c02b6, and 100,280 as sign-off counts them on the routed lane of lane-15; signoff/pending), and the limit stands as missed after three attempts: the transform's rework (runs/lane-size), the adder mapping (lane-09) and one horizontal engine shared by the forward and inverse passes (runs/lane-size-3). The best of them, 99,929 cells with placement at -9.3 ps, is still 28% over and is kept as a patch that the frozen RTL does not carry. The transform's three engines, quantizers and corner turns alone hold about 60,000 cells at four samples per cycle.
- Mutant survivors (runs/mutants-01): lane 2 and top 4. Four of them change no output, by the arguments in the run record: the inverted sign carry of the inverse vertical engine cancels over a vector's four phases, the scorer's residual start stuck at 1 fills the first-flag queue with the flag of the block last scored, which is the right one whenever a block's first coefficient beat leaves, the register-file read flag stuck at 1 loads data that no reader takes, and the dispatcher's `slot_last_bx` loaded in reset is rewritten before it is read. The recon collector's inverted block flag moves only the cycle in which an input beat is taken, which no data check sees. The downsampler's line flag stuck at 1 is caught by the lane testbench, but the top case that reaches it in lane 1 would take about 96,000 more cycles.
- The lane and top testbenches took 28.2 to 29.1 s together, one run after another at a load of 11.2 to 11.9 (6.6 to 6.8 s and 21.5 to 22.4 s), where the same programs took 47.6 to 57.6 s on the machine of runs/mutants-01, so whether they stay under the 40 s aimed at depends on the machine's state. A top cycle costs 0.08 to 0.14 ms, set by the RTL, and no run could be shortened without losing a check (runs/bench-02).
- Tests still partial: no testbench run at `SCORE_WIDTH` 8 (R13 rests on run lane-width).
- Near copies still to merge: the two register-file wrappers and their memory models, the quantizer's and dequantizer's carry-save rows, the benches' random, verdict and file-reading routines, and the block that arms the RTL assertions after the first long reset (ten RTL units, and the two register-file wrappers since cbc3184). They were left at RTL freeze, because a change would move the mutant draw and the lane's netlist. The net rename of the top's final database (flow/sefton_cclm/unique_names.tcl) repeats the one in flow/flat/parasitics.tcl.

## Tools

The project needs these installed tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and the OpenROAD flow scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, OpenSTA, KLayout, Python 3 with NumPy, and pytest (installed by `.ci/run`).

## Use

The test command is `make ci`. It runs the model's tests, the transform's unit bench, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane flow through global placement with its gate (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the floorplan check, and `signoff run --early` on the placed lane and on the top's synthesized netlist. On a clean clone with an empty home folder it took 1,234 s at a70d665 (9 steps passed), just over the 20 minutes aimed at, with the top's sign-off and DRC runs beside it, 1,577 s at 711a05d beside the lane's sign-off run, 1,312 s at 4be46f7 (9 steps passed), 1,796 s at 1329e7a (9 steps passed) beside the lane's router at 12 threads, 1,244 s at 19da4cc (9 steps passed) beside the lane's final report and view sessions, 1,529 s at d2944dc (9 steps passed) beside the top's sign-off run and flat timing, 1,421 s at d803876 (9 steps passed) beside the lane's ECO round and the top's detailed route, 1,334 s at 5483b31 (9 steps passed) on an otherwise idle machine, 1,702 s at 20aedd0 (9 steps passed) beside the lane's ECO route at 11 threads, and 1,435 s at 82f0662 (9 steps passed) beside the lane's synthesis and placement at 8 threads. The lane's synthesis, global placement and gate take most of it (1,088 s at a70d665).

Other targets: `make synth|floorplan|gplace|place|cts|groute|route|final|eco|lane-abstract` for the lane, `make top-place|top-final|top-eco|top-check|top-timing|top-signoff` for the top, `make checks`, `make scan-sim|four-state LEVEL=...`, `make flat-timing`, `make signoff` (hours, outside CI), `make cases` (regenerates tests/cases/) and `make pinlist`.

`build/` holds every generated file and is never committed.
