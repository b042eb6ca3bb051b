# Sefton-CCLM

Sefton-CCLM is the cross-component linear-model (CCLM) chroma search of a 4K60 VVC intra encoder, implemented in ASAP7 for a 1.1 GHz core clock (909 ps at SS, 0.63 V, 100 C). For every 16x16 chroma block it fits the CCLM, CCLM-left and CCLM-top models for Cb and Cr, scores them by Hadamard SATD, and runs the winner through a 16-point DCT-II, quantization, the inverse transform and reconstruction. The top level `sefton_cclm` holds four hardened lanes `cclm_lane`, a 2048x39 above-line memory with SECDED, the wavefront dispatcher, the spine and an AXI4-Lite register block on a half-rate clock.

<img src="runs/top-15-route.png" alt="routed top" width="240">

The picture is the routed top (run top-15), 317.1 x 539.5 um, with the lanes drawn as their abstracts on either side of the spine, the above-line memory in the spine, and the router's six open violations as white crosses.

**Status: not signed off.** The RTL is frozen at ced6ddb, with three changes since for a report or a failing run (cbc3184, an assertion, 4be46f7, the above-line arbiter, and 6e1ab4e, the registered flags of the dispatcher's counters), and the lane's outline is fixed at 135.54 x 248.67 um. Both levels have a routed database, a GDS and a full `signoff run` (the top's DRC deck did not finish), all before any ECO round. The top's route is nearly clean (6 router violations after five iterations, top-15). The lane's route is not: lane-15 routed it through two iterations of the detailed router at 14 threads (29,276 violations after the first, 4,939 after the second, 1 h 48 min), capped there so that it could be finished and signed off within the session, since a route cannot be resumed. The lane's figures below come from lane-15 (its scan chains stitched along the clock tree, the new grid, the balancing step and the port budgets), and the top's from top-15, which was built on the views of the earlier lane of lane-12, except where top-18 is named. The lane's floorplan now stands every memory upright (review row F14, 71046dc). Its first build, lane-16, is routed through five router iterations with 18 violations left (capped, 375c1ea), filled, extracted and merged to GDS, and its views are written, but its ECO round and sign-off have not run. The top was rebuilt through its tree stage on lane-15's views (top-17, top-18) and on the views of lane-16's global route (top-19 to top-21), with hold repair that uses delay cells and a trunk of its own for the top's taps. None of those rebuilds has a global-route database: top-21's global route overflowed in the spine below the above-line memory.

## Targets and measured results

Figures come from the commits and runs named in each row. Runs are recorded in `runs/`, whose table `runs/runs.csv` lists every run. Figures that involve a lane inside the top rest on the placed lane's views with an ideal clock and are estimates.

| target | specification | measured | source |
|---|---|---|---|
| throughput | at most 640 cycles per Cb/Cr pair per lane | 599.8 (lane testbench), 602.7 (top testbench, slowest lane with all four lanes busy) | workload runs at b4aad14 (lane) and 0240d56 (top, runs/bench-02) |
| recon-to-fit loop | at most 13 cycles | 12 (RTL assertions, and 10 register stages plus 2 shared-datapath cycles counted on the placed netlist) | lane RTL, `scripts/check_latency.py` on lane-05 |
| spine latency, each way | at most 5 cycles | 4 for lanes 0 and 2, 5 for lanes 1 and 3 (RTL assertions and the netlist count) | top RTL, `scripts/check_latency.py` on top-03 |
| setup at SS, lane | WNS 0 at sign-off; within 45 ps after placement | -26.0 ps after detailed placement (lane-09); -14.1 ps after the tree and its repair, -55.3 ps on the global route without repair, -88.4 ps at sign-off on the routed lane before any ECO round (73 endpoints, into transpose B's write data); -74.1 ps on the routed lane of lane-16 before any ECO round (view session on its extraction, not sign-off) | lane-09 at 31de063, lane-15, lane-16 |
| setup at SS, top | as above | -191.2 ps after detailed placement (above-line write from lane 3's queue), -114.4 ps after its tree on the lane's own views, -175.1 ps on the global route without repair, -313.3 ps at sign-off on the routed top before any ECO round (989 endpoints, into the above-line write register from lane 3's queue); with the arbiter behind registers (4be46f7), -17.4 ps after detailed placement (the dispatcher's counters), against -368.8 ps for the RTL before it with the same scripts and views; rebuilt with the counters' flags registered (6e1ab4e) on lane-15's views, -105.3 ps after the tree stage and -4.6 ps after the global-route repair (1 endpoint, the reconstructed chroma output register) | top-07, top-11, top-15, top-16, top-18 |
| hold at FF | 0 | lane -4.7 ps at sign-off on the routed lane before any ECO round (23 endpoints, transpose B's write data; -7.0 ps at SS on 2 scan inputs), -10.1 ps at FF and -8.2 ps at SS on the routed lane of lane-16 (view sessions, not sign-off), against -50.3 ps on 1,226 endpoints in lane-12 before the chains followed the tree; top -114.4 ps at sign-off on the routed top before any ECO round (3,281 endpoints, scan inputs between the collectors and the south station); rebuilt, -32.8 ps after the tree stage's repair (lane outputs into the south station), where the global-route stage's repair was stopped for not converging; with delay cells for hold and the top trunk, on the views of lane-16's global route, -19.7 ps after the tree stage (input ports' skid registers, whose window the derating on a 900 ps tree narrows to about 60 ps at FF) | lane-15, top-15, top-18, top-21 |
| lane size | about 26,000 cells planned; at most 78,000 synthesized cells (1.5 times the specification's 52,000) | 107,220 cells in the frozen RTL, 108,054 with the synthesis of 24c02b6, and 100,280 counted by sign-off on the routed lane (buffers and ties aside, lane-15); three attempts missed (transform rework from 131,375; adder mapping, lane-09; one horizontal engine for both directions, 99,929 cells, kept as a patch) | lane-09 at 31de063, runs/lane-size, runs/lane-size-3 |
| top size, own cells | about 12,000 planned; at most 36,000 synthesized | 33,876 cells; 34,201 with the arbiter of 4be46f7 | top synthesis at fdb44a3, top-16 |
| SLVT share per level | at most 32% | lane 17.8% on the routed lane; top 19.0% on the routed top | lane-15, top-15 (`scripts/check_slvt.py`) |
| lane utilization | 54% on the routed lane | 54.2% on the routed lane (52 to 56% accepted), before any ECO round; 54.1% on lane-16's | lane-15, lane-16 (`scripts/check_utilization.py`) |
| channels between lanes | at most 12 um | 10.002 um | top-07 |
| top outline | near 1.7:1 | 317.1 x 539.5 um, 1.70 | top-07 |
| pin order | as doc/pinlist.csv | 542 pins in order on the south edge | top-07 (floorplan check) |
| global routing | no overflow | lane 0 (lane-15, and lane-16 with the upright memories), top 0 (top-11, and top-18 rebuilt); top-21, with 686 delay cells in the spine below the memory, overflowed there (9,938 after 20 extra iterations, stopped) | lane-15, lane-16, top-11, top-18, top-21 |
| scan shift through every chain | passes | passes at both levels, the lane on its routed netlist (four chains of 4,037 and 4,038 flops, stitched along the clock tree); chains 0 to 3 of the top end at a register in the south band (16,161 and 16,165 cycles) | `make scan-sim` on the routed lane of lane-15 and a placed top at ced6ddb |
| four-state simulation after reset | no control output unknown | passes at both levels | `make four-state` on the routed lane of lane-15 and a placed top at ced6ddb |
| flat timing over both levels | every lane port on its budget in all four placements | on extracted parasitics of both routed levels before any ECO round: setup -313.3 ps at SS inside the top, hold -117.3 ps; every path across a lane edge meets setup at SS, 3,378 port figures miss the trial budgets of 35% (the north lanes' inputs need up to 565 ps outside). Budgets per port group derived from it are written (a874810, doc/integration.rst). With the lane of lane-15 in the same top, 1,405 port figures miss them, none of them a functional setup: input and output hold at the lane edges (up to 66 ps at SS), because the top was balanced to lane-12's insertion delay, 76 ps shorter than lane-15's, and the scan ports, which now have budgets of their own (1329e7a). flat-02's `scan_shift` sessions timed only the flops outside clock gates (see Open) | flat-01, flat-02 |
| static IR drop | 3% per rail (1.0% lane, 2.0% top) | lane 0.60% on VDD and 0.74% on VSS at sign-off with the grid of a70d665; top 2.06% on VDD at sign-off (VSS 1.54%); summed 2.66% on VDD and 2.28% on VSS (`scripts/check_ir_sum.py`) | lane-15, top-15 |
| detailed routing, DRC, LVS, antennas | clean | lane routed through two router iterations at 14 threads (29,276 violations after the first, 4,939 after the second, 1 h 48 min, 42.4 GB, lane-15); with the upright memories through five, 18 violations left (3 h 54 min at 14 threads, 44.4 GB, lane-16, not yet signed off); lane-15's sign-off: DRC deck 35 markers in 3 rules on the 73 of 364 windows it judged, its routing check 4,327 markers, LVS 109 shorts; top routed in five iterations (6 router violations, 71.6 min at 10 threads, 23.2 GB), sign-off's routing check 3 markers, LVS 1 short (VDD, VSS and one signal net), DRC deck not finished (it cut the die into 357 windows and had judged 12 after 33 minutes at 3 jobs when the session ended); the kit has no antenna rules | lane-15, lane-16, top-15 |

## What is closed and what is open

Closed at this commit:
- The specification (doc/plan.rst), the interface specification (doc/interface.rst), the review table (doc/design_review.rst), integration notes (doc/integration.rst) and the top floorplan reference (doc/top_floorplan.rst).
- A bit-exact Python reference model (model/) and the testbench vectors it writes (tests/cases/).
- The whole RTL at full size, both levels, with the project's own register-file and memory models. The RTL is frozen at ced6ddb, whose last changes end scan chains 0 to 3 at a register in the south band and give each lane its own reset register (review rows F11 and F12).
- The lane's outline, 135.54 x 248.67 um, derived for 54% routed utilization from the growth measured on earlier passes (flow/cclm_lane/config.mk, doc/plan.rst), and the top's 317.1 x 539.5 um that follows from it.
- Self-checking testbenches of the lane (ten runs) and the top (seven runs, whose sustained workload keeps all four lanes busy at once), and a unit testbench of the transform. Coverage is 99.1% of lines and 98.4% of branches at the lane and 99.6% and 99.1% at the top (0240d56), and is part of CI. The mutant check passes at both levels, the lane with 29 of 30 and 19 of 20 at a4b4c91 and the top with 28 of 30 and 18 of 20 at b4aad14 (runs/mutants-01).
- Constraints by level and mode (sdc/), a make-driven flow on the OpenROAD flow scripts with the project's own floorplan, pin, grid, scan, lockup-latch, clock and ECO scripts (flow/), and the pin list (doc/pinlist.csv) generated by scripts/gen_pinlist.py. The top has its own clock tree below a trunk, balanced to the lanes' own insertion delay at both corners with `aclk` within 5.1 ps of `clk` (top-11), and its global route has no overflow (top-11).
- Both levels routed, with GDS: the lane through two router iterations (lane-15), with its extraction and per-corner views (`make lane-abstract`, one corner a run), and the top in five router iterations to 6 violations, filled and merged with the GDS of the earlier lane of lane-12 (top-15). A full `signoff run` of each: the lane's recorded in runs/signoff.csv (19 checks pass, among them gatesim, structure, equivalence, crossings, power, corners, sdc, mutants, and rtl and ir pass every item), the top's recorded too, without its DRC deck (lock, design, size, bench, coverage, mutants, goals pass, and gatesim on both netlists, placement, grid, parasitics, corners, crossings, power, sdc, constrained, exceptions and antenna pass every item; structure passes on a rerun with its `[[allow]]` entries). What fails stands in signoff/pending and below.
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
- The project's own checks: SLVT share, lane utilization, channels, pin order, register-stage latencies and the IR sum (`make checks`, each shown failing on a doctored input by `make checks-doctored`), the scan shift and four-state simulations (`make scan-sim`, `make four-state`, shown failing by `make scan-doctored`), flat timing over both levels (`make flat-timing`), and `make signoff`, which chains the rebuild, sign-off and all of these.

Open:
- The lane's route of lane-16 ends after iteration 4 with 18 router violations (M3 spacings and shorts against the rails, M2 end-of-line pairs of one downsampler net pair, rechecks on one net), after 3 h 54 min at 14 threads alone (44.4 GB). The first, uncapped attempt was lost at the end of the previous session in its first stubborn-tile iteration, which ran at about 50 minutes, so the route is capped (375c1ea). Its ECO round, which routes again under the same cap, the views from the repaired database and the full sign-off have not run, so the lane's recorded sign-off figures are still lane-15's: LVS 109 shorts, the DRC deck and the routing check fail.
- Lane sign-off misses on the routed lane of lane-15 before any ECO round (signoff/pending): setup -88.4 ps at SS (73 endpoints, into transpose B's write data), hold -7.0 ps at SS and -4.7 ps at FF (2 and 23 endpoints), 148 scan enable pins over the slew limit at SS, two scan inputs and three scan outputs with no buffer at the port, clock slew at TT on 9 clock pins of the transform's first corner turn (75.2 ps against 60 ps), and the size limit. The ECO script handles the slew, the ports and the timing, and gives every buffer that drives a memory clock pin the largest size, against the clock slew (d46a77f: seven drivers on lane-15's database), but has not run as a whole; its port buffering was run once on the routed lane without the route (d4ad518).
- Top sign-off misses on the routed top of top-15 before any ECO round (signoff/pending): setup -313.3 ps at SS (989 endpoints, the above-line write register fed from lane 3's queue across the memory), hold -117.3 ps at SS and -114.4 ps at FF (scan inputs between the collectors and the south station), 523 pins over the slew limit on the collectors' spine wires and scan_out[4] without a buffer (the top's ECO script now handles both, not yet run), port register skew 48.3 ps against 45.5 ps (2 of 665), one short from the router's open violations that joins VDD, VSS and one signal net, a VDD drop of 2.06% against the top's 2.0% share, the lane abstract's obstructions on the threshold-voltage layers, which sign-off reads differently from the lane's layout, the equivalence and rtl checks on the lanes' scan inputs behind the lockup latches and, for rtl, on registers that the top's synthesis renamed before 24c02b6. The top's ECO round, whose detailed route would take about as long as the route itself, has not run.
- The top's routed database, GDS and sign-off are still those of top-15 (old arbiter, lane-12's views). The rebuilds on lane-15's views (top-18) and on the views of lane-16's global route (top-19 to top-21) wrote no global-route database. top-18's repair after global routing crawled and was stopped. top-21's global route overflowed in the spine just below the above-line memory, where the hold repair had placed 686 delay cells and the rows hold 80% cells, against 66 to 69% in top-18. The lane edges need 30 to 50 ps of hold delay at FF on some 2,000 paths, because the 5% derating falls on the lanes' insertion delay on one side and the top's tree on the other, so either the spine needs room for those cells or the lanes' outputs need a hold budget that keeps the delay inside the lane. The port paths are timed from a reference register whose clock path earns no common-path credit, so on a 900 ps tree the derating takes about 60 ps at FF and 95 ps at SS from every port's window, and the input ports' skid registers (hold) and the paths into the reconstructed chroma output register (setup) missed at the tree stage (runs/top-19). The top's detailed route cannot share the machine with the lane's router (23 GB and 43 GB of its 47).
- Flat timing in `scan_shift` read the kit's own timing library, whose clock gate arc is conditioned on the scan enable, so every flop behind a clock gate was unclocked there (78,141 unconstrained endpoints) and flat-02's `scan_shift` figures cover the ungated flops only. The sessions now read a copy of the sequential libraries without that condition and stop on any check_setup warning (c7ba1eb); a slow `scan_shift` session on flat-02's netlists then has no unconstrained endpoint, but flat timing has not been run again as a whole. Against the new scan budgets the `func` scan links of `u_lane2` (its lockup latches clocked 143.9 ps after its registers), the unbuffered `scan_in[0]` and `[1]` of every copy, and `u_lane3` to its end register (696 ps of wire) still miss in flat-02's figures.
- The top's VDD drop alone (2.06% against its 2.0% share) is over; the IR sum is within 3% with the lane of lane-15 (see the table).
- CI takes 20.6 to 31.8 minutes on a clean clone (1,234 s at a70d665, 1,898 s at f8e0176, 1,577 s at 711a05d, 1,312 s at 4be46f7, 1,796 s at 1329e7a, 1,244 s at 19da4cc), depending on what shares the machine, against the 20 minutes aimed at. The lane's synthesis and placement lie on its critical path.
- The lane is over its cell limit (107,220 against 78,000, 108,054 with the synthesis of 24c02b6, and 100,280 as sign-off counts them on the routed lane of lane-15; signoff/pending), and the limit stands as missed after three attempts: the transform's rework (runs/lane-size), the adder mapping (lane-09) and one horizontal engine shared by the forward and inverse passes (runs/lane-size-3). The best of them, 99,929 cells with placement at -9.3 ps, is still 28% over and is kept as a patch that the frozen RTL does not carry. The transform's three engines, quantizers and corner turns alone hold about 60,000 cells at four samples per cycle.
- Mutant survivors (runs/mutants-01): lane 2 and top 4. Four of them change no output, by the arguments in the run record: the inverted sign carry of the inverse vertical engine cancels over a vector's four phases, the scorer's residual start stuck at 1 fills the first-flag queue with the flag of the block last scored, which is the right one whenever a block's first coefficient beat leaves, the register-file read flag stuck at 1 loads data that no reader takes, and the dispatcher's `slot_last_bx` loaded in reset is rewritten before it is read. The recon collector's inverted block flag moves only the cycle in which an input beat is taken, which no data check sees. The downsampler's line flag stuck at 1 is caught by the lane testbench, but the top case that reaches it in lane 1 would take about 96,000 more cycles.
- The lane and top testbenches took 28.2 to 29.1 s together, one run after another at a load of 11.2 to 11.9 (6.6 to 6.8 s and 21.5 to 22.4 s), where the same programs took 47.6 to 57.6 s on the machine of runs/mutants-01, so whether they stay under the 40 s aimed at depends on the machine's state. A top cycle costs 0.08 to 0.14 ms, set by the RTL, and no run could be shortened without losing a check (runs/bench-02).
- Tests still partial: no testbench run at `SCORE_WIDTH` 8 (R13 rests on run lane-width).
- Near copies still to merge: the two register-file wrappers and their memory models, the quantizer's and dequantizer's carry-save rows, the benches' random, verdict and file-reading routines, and the block that arms the RTL assertions after the first long reset (ten RTL units, and the two register-file wrappers since cbc3184). They were left at RTL freeze, because a change would move the mutant draw and the lane's netlist. The net rename of the top's final database (flow/sefton_cclm/unique_names.tcl) repeats the one in flow/flat/parasitics.tcl.

## Tools

The project needs these installed tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and the OpenROAD flow scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, OpenSTA, KLayout, Python 3 with NumPy, and pytest (installed by `.ci/run`).

## Use

The test command is `make ci`. It runs the model's tests, the transform's unit bench, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane flow through global placement with its gate (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the floorplan check, and `signoff run --early` on the placed lane and on the top's synthesized netlist. On a clean clone with an empty home folder it took 1,234 s at a70d665 (9 steps passed), just over the 20 minutes aimed at, with the top's sign-off and DRC runs beside it, 1,577 s at 711a05d beside the lane's sign-off run, 1,312 s at 4be46f7 (9 steps passed), 1,796 s at 1329e7a (9 steps passed) beside the lane's router at 12 threads, and 1,244 s at 19da4cc (9 steps passed) beside the lane's final report and view sessions. The lane's synthesis, global placement and gate take most of it (1,088 s at a70d665).

Other targets: `make synth|floorplan|gplace|place|cts|groute|route|final|eco|lane-abstract` for the lane, `make top-place|top-final|top-eco|top-check|top-timing|top-signoff` for the top, `make checks`, `make scan-sim|four-state LEVEL=...`, `make flat-timing`, `make signoff` (hours, outside CI), `make cases` (regenerates tests/cases/) and `make pinlist`.

`build/` holds every generated file and is never committed.
