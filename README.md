# Sefton-CCLM

Sefton-CCLM is the cross-component linear-model (CCLM) chroma search of a 4K60 VVC intra encoder, implemented in ASAP7 for a 1.1 GHz core clock (909 ps at SS, 0.63 V, 100 C). For every 16x16 chroma block it fits the CCLM, CCLM-left and CCLM-top models for Cb and Cr, scores them by Hadamard SATD, and runs the winner through a 16-point DCT-II, quantization, the inverse transform and reconstruction. The top level `sefton_cclm` holds four hardened lanes `cclm_lane`, a 2048x39 above-line memory with SECDED, the wavefront dispatcher, the spine and an AXI4-Lite register block on a half-rate clock.

<img src="runs/top-34-route.png" alt="routed top" width="240">

The picture is the routed top of run top-34, 329.1 x 539.5 um, with the lanes drawn as their abstracts on either side of the spine and the above-line memory in the spine.

**Status: not signed off.** The RTL was frozen at ced6ddb, with four changes since that the specification lists in its opening section. The lane's outline is fixed at 135.54 x 248.67 um and the top's is 329.1 x 539.5 um. Both levels were last laid out in one pass on one machine from the committed files of 2d59c24, whose lane flow is lane-26's: the lane as lane-27 and the top on its views as top-34. The lane's sign-off (SIGNOFF FAIL, 21 checks pass) meets its IR-drop share (0.58% VDD, 0.64% VSS against 1.0%), slew, capacitance, the scan ports' buffers and hold, and fails routing and LVS on 9 markers, two of them M2 shorts, that its detailed route left at the flow's cap of five iterations; setup (-46.7 ps), register clock slew and size stay open (runs/lane-27). The top's sign-off on its routed database, on the RTL of 0545a8d, passes routing, LVS and parasitics (SIGNOFF FAIL, 21 checks pass) and fails electrical (10 pins over the slew limit and one scan port without a buffer), with setup -31.3 ps, hold -30.9 ps, port register skew and the top's IR share open (runs/top-34). The two levels' IR drops add to 2.71% on VDD and 2.06% on VSS, within 3%. The ECO round, mended in d3476cb so that it keeps the routed database unless the round leaves it no worse, has not run on either level, so the top handed over is its routed database. Neither level is signed off. The README's figures stand as of the commit that adds runs/top-34, each with the run that made it.

## Targets and measured results

Runs are recorded in `runs/`, whose table `runs/runs.csv` lists every run and `runs/signoff.csv` every recorded sign-off. Figures that involve a lane inside the top rest on the lane's abstract and are estimates.

| target | specification | measured | source |
|---|---|---|---|
| throughput | at most 640 cycles per Cb/Cr pair per lane | 599.8 (lane testbench), 602.7 (top testbench, slowest lane with all four lanes busy) | workload runs at b4aad14 and 0240d56 (bench-02) |
| recon-to-fit loop | at most 13 cycles | 12 (RTL assertions; 10 register stages and 2 shared-datapath cycles counted on the netlist) | `scripts/check_latency.py` on lane-05 |
| spine latency, each way | at most 5 cycles | 4 for lanes 0 and 2, 5 for lanes 1 and 3 (RTL assertions and the netlist count) | `scripts/check_latency.py` on top-03 |
| setup at SS, lane | 0 at sign-off | -46.7 ps (24 endpoints, into transpose B's write data) on the routed lane without an ECO round (lane-27); -36.6 ps on lane-24; -21.2 ps after the first ECO round (lane-17) | lane-17, lane-24, lane-27 |
| setup at SS, top | 0 at sign-off | -31.3 ps (38 endpoints, the above-line memory's error counters) on the routed top without an ECO round (top-34); -25.5 ps on top-28 | top-28, top-34 |
| hold at FF | 0 | lane +3.3 ps in both modes without an ECO round, with the repair after global routing (lane-27); -13.7 ps without it (lane-24); top -25.4 ps in func and -30.9 ps in scan_shift (61 and 64 endpoints, the register block's read data and valid) on the routed top without an ECO round (top-34); -12.6 ps on top-28 | lane-24, lane-27, top-28, top-34 |
| lane size | at most 78,000 synthesized cells (1.5 times the specification's 52,000) | 108,061 synthesized (lane-21), 100,280 as sign-off counts them on the routed lane, buffers and ties aside (lane-22, lane-24, lane-27); three attempts to reduce it missed (runs/lane-size, lane-09, runs/lane-size-3) | lane-21, lane-27 |
| top size, own cells | at most 36,000 synthesized | 34,201 | top-16 |
| SLVT share per level | at most 32% | lane 19.2% of 112,741 cells; top 21.9% of 40,155 cells | lane-27, top-34 (`scripts/check_slvt.py`) |
| lane utilization | 54% on the routed lane | 54.1% on the routed lane (52 to 56% accepted) | lane-27 (`scripts/check_utilization.py`) |
| channels between lanes | at most 12 um | 10.002 um | top-34 (`make check-channels`) |
| top outline | near 1.7:1 | 329.1 x 539.5 um, 1.64, with the spine widened to 58 um after RTL freeze (review row F16) | top-23 |
| pin order | as doc/pinlist.csv | 542 pins in order on the south edge of the routed top | top-34 (`make check-pin-order`) |
| global routing | no overflow | lane 0 (811,042 um); top 0 (619,316 um) | lane-27, top-34 |
| detailed routing, DRC, LVS | clean | lane routing and LVS fail on 9 markers, two of them M2 shorts, that the detailed route left at the flow's cap of five iterations (lane-27), where lane-24 and lane-25 passed; no DRC deck marker on the 73 of 364 windows that the deck judges (lane-27); the routed top passes routing and LVS (0 router violations, top-34); the top's DRC deck has never finished | lane-27, top-34 |
| scan shift through every chain | passes | passes at both levels on the routed netlists (the lane's four chains of 4,037 and 4,038 flops; the top's chains 0 to 3 through the four lanes and chains 4 and 5 of 6,644 and 6,645 flops) | `make scan-sim` on lane-24 and top-28 |
| four-state simulation after reset | no control output unknown | passes at both levels on the routed netlists | `make four-state` on lane-24 and top-28 |
| flat timing over both levels | every lane port on its budget in all four placements | 475 port figures miss: the lanes' `scan_in` in func behind the lockup latches (up to 186 ps over at SS, which top-28's tree stage answers) and the hold of the lanes' outputs outside the lane (up to -35.6 ps at FF) | flat-03 (lane-16 in top-23) |
| static IR drop | 3% per rail (1.0% lane, 2.0% top) | lane 0.58% VDD, 0.64% VSS (lane-27; 1.26% and 1.08% on lane-25, before the second strap set); top 2.12% VDD at `u_lane1`'s pins, over its share, and 1.42% VSS (top-34); summed 2.71% VDD and 2.06% VSS | lane-27, top-34 (`scripts/check_ir_sum.py`) |

## What is closed

- The specification (doc/plan.rst), the interface specification (doc/interface.rst), the review table (doc/design_review.rst), the integration notes with the lane's port budgets (doc/integration.rst) and the top floorplan reference (doc/top_floorplan.rst).
- A bit-exact Python reference model (model/) and the testbench vectors it writes (tests/cases/).
- The whole RTL at full size, both levels, with the project's own register-file and memory models, frozen at ced6ddb.
- Self-checking testbenches of the lane (ten runs) and the top (nine runs, whose sustained workload keeps all four lanes busy), and a unit testbench of the transform. Coverage is 99.1% of lines and 98.4% of branches at the lane and 99.6% and 99.1% at the top, and is part of CI. The mutant check passes at both levels (runs/mutants-01).
- Constraints by level and mode (sdc/), with the 20 ps pin skew between `clk` and `aclk` that the integration notes allow timed in both modes, and a make-driven flow on the OpenROAD flow scripts with the project's own floorplan, pin, grid, scan, lockup-latch, clock-tree and ECO scripts (flow/). The pin list doc/pinlist.csv is generated by scripts/gen_pinlist.py.
- Both levels routed to GDS and through full sign-off runs (lane-16, lane-17, top-23, top-28, and lane-27 with top-34), with the lane's views written one corner a session (`make lane-abstract`, and `make top-abstract` for the top's, which `make signoff` runs after the top's ECO round), and flat timing over both levels on extracted parasitics (flat-01 to flat-03).
- The project's own checks: SLVT share, lane utilization, channels, pin order, register-stage latencies and the IR sum (`make checks`, each shown failing on a doctored input by `make checks-doctored`), the scan shift and four-state simulations (`make scan-sim`, `make four-state`, shown failing by `make scan-doctored`), flat timing (`make flat-timing`), and `make signoff`, which chains the rebuild, sign-off and all of these.
- Gate-level runs of both benches pass from every start (gatesim-01). The rtl check's register differences on the lane were names that synthesis moved (rtl-01). The lane's port budgets come from flat timing (flat-01, a874810), and the scan ports' from the lockup latches' timing (1329e7a).
- Design changes since the first pass, each with its run record: the lane's memories upright with pins east (F14, lane-15), its tree balancing (clock-01) and the scan restitch along the finished tree (485bf7d, lane-15), the above-line arbiter behind registers (F13, top-16), the 58 um spine (F16, top-23), the lockup latches on the ungated clock net (F17, top-28), the top's rows clear of the south edge (010115d, top-28), hold repair with the kit's delay cells (b826e28), the cut of `scan_en`'s setup in the tree stage (2c16b4b, lane-22) and in placement (d6bed5d, lane-23), and the dispatcher's join decision from whichever input shows the next block first, the rows of a joined picture and the output flags in a core reset (0545a8d, each with a run of the top testbench that fails without it), and the top's tree stage aiming the groups of input registers half a stage before the expected mean arrival (a478aa6, top-32), and the lane's second set of M5 straps with a repair after global routing (19149f8, 4b3fd45), which on lane-27 bring the lane's IR drop to 0.58% on VDD and 0.64% on VSS, within its 1.0% share, leave no pin over the slew limit and no scan port without a buffer, and meet hold.
- The ECO round: repair, route and check as sessions of their own (5a68295), with every routed net held and the wires near the nets to route given as obstructions (7f7c995), on the guides' own layers only since 2615369, and a wire estimate for every net whose pins the round changes (70316a2). Since d3476cb a held net keeps its guides, so that a later pass can route it again; the check counts open nets (`scripts/spef_opens.py`, with its tests) and shorts between a net and a cell as sign-off does; a marker that names a clock net routes only the other net again; and the round's database replaces the routed one only where the check keeps it, with no marker, no open net and setup, hold, clock slew and port buffers no worse than before. Traced on top-33's round, whose 116 open nets were nets held by its first route and left without wires or guides by the second (runs/top-33); the mended round has run on the flow's sample design `gcd` only.

## What is open

- The ECO round has not run at either level since its mend (d3476cb). On top-33 it had left 116 open nets and a short, and its database had replaced the routed top's; the mended targets keep the routed database unless the round's check reads no marker, no open net and setup, hold, clock slew and port buffers no worse. top-34's routed database, which the top hands over, still needs what the round repairs: the port buffer of `scan_out[4]`, 10 slew misses at the above-line memory's logic, setup and hold (runs/top-34).
- The lane's routing and LVS (lane-27): the detailed route ends at the flow's cap of five iterations with 10 markers, 9 of which sign-off counts: two shorts and three end-of-line keep-outs on M2 between nets of the inverse transform, and four M3 spacings between signal nets and the M3 pads of VSS strap via stacks from M2 to M5. lane-26's grid doubled those stacks, and lane-26 and lane-27 had more router violations than lane-25 after every iteration. A session that routed the markers' nets again on the routed database stopped after 9 minutes on DRT-1231 at a pin that it had not touched, and was not tried again (runs/lane-27).
- The lane's last sign-off, on lane-27 (SIGNOFF FAIL, 21 checks pass): besides routing and LVS above, setup -46.7 ps at SS (24 endpoints, transpose B's write data), register clock slew 77.9 ps at TT on 10 pins and the size limit stay open (signoff/pending). Hold (+3.3 ps at FF), slew, capacitance, the scan ports' buffers and the IR drop (0.58% VDD, 0.64% VSS) now pass. signoff/pending was brought in line with that run afterwards (the electrical and ir rows removed, routing and lvs rows added); a partial run against it read lvs, slack, clocks and size open and electrical and ir passing, and its routing check was stopped unfinished at the end of the session (runs/lane-27).
- The lane's ECO round has not run on the current lane. Its repair session ran on lane-24 (setup +0.1 ps and hold +4.2 ps in its own view, an estimate of -93.8 ps and +8.0 ps on the changed nets), but its route session, which holds every routed net as special wires and the wires near the nets to route as obstructions, grew past 49 GB and was killed at 14 and at 8 threads. The route session now takes only the held shapes on a guide's own layer as obstructions (2615369); on the top that route still peaked at 43.2 GB (top-33), against about 44.6 GB before (top-32), so the lane's is not expected to fit the machine's 47 GB. A try of the lane's repair session capped at 16 GB beside the top was stopped by the cap (runs/lane-25).
- The top on the RTL of 0545a8d, built on lane-27's views as top-34: its sign-off on the routed database misses setup (-31.3 ps at SS, 38 endpoints), hold (-25.4 ps at FF in func, -30.9 ps in scan_shift, and -16.2 ps at SS), port register skew (71.5 ps at SS against 45.5 ps on 305 of 602 port registers, where top-33 passed, with the tree's mean arrival 89.5 ps later than top-33's; cause not traced), slew at 10 pins and the buffer of `scan_out[4]` (electrical), the VDD drop at the lanes' pins (2.12% against the top's 2.0% share; no grid change over the lanes tried) and the lanes' scan inputs behind the lockup latches in the equivalence and rtl checks. The constraints that this sign-off timed carry the 20 ps clk-to-aclk pin skew (integration notes, Clocks, resets and test). The DRC deck has not run on this layout and has never finished at the top (about 272 of 368 windows judged on top-28). The scan shift and four-state simulations and flat timing have not run on lane-27 and top-34.
- Port paths at the top are timed from a reference register whose clock path earns no common-path credit, so derating takes about 60 ps at FF and 95 ps at SS from every port's window on a tree of about 830 ps. The chroma input's skid registers have no window left, and hold cells there would cost setup one for one (runs/top-28). top-28 was routed on lane-16's views and signed off on lane-17's, whose clock tree paths differ by under 2 ps.
- Flat timing on the current pair; flat-03 is the last that finished (475 port figures miss, see the table).
- The lane's size, 108,061 synthesized cells against 78,000, stands missed after three attempts. The best, 99,929 cells, is kept as a patch that the frozen RTL does not carry (runs/lane-size-3).
- Mutant survivors (runs/mutants-01): lane 2 and top 4. Four change no output by the arguments in the record; the recon collector's inverted block flag moves only the cycle in which an input beat is taken, which no data check sees; the downsampler's line flag stuck at 1 is caught by the lane testbench, but its top case would take about 96,000 more cycles.
- No testbench run at `SCORE_WIDTH` 8 in the suite (review row R13 rests on run lane-width).
- Near copies still to merge: the two register-file wrappers and their memory models, the quantizer's and dequantizer's carry-save rows, the benches' random, verdict and file-reading routines, and the block that arms the RTL assertions after the first long reset. They were left at RTL freeze, because a change would move the mutant draw and the lane's netlist.
- CI took 690 s on a clean clone at d6d15ae, on this machine with two partial sign-off runs beside it for part of the time, and 780 s at 2d59c24 beside the lane's tree stage and global route at 8 threads (9 steps passed each time; the later commits change records, the README and signoff/pending only). On earlier machines it took 1,279 s at d3476cb beside the lane's placement and tree stage at 8 threads, 1,437 s at 90967ac beside the top's detailed route and final stage, 1,247 s at 9ae484c beside the lane's synthesis and placement at 8 threads (its lane placement step 1,102 s), 786 s at 1ba00de beside the lane's placement, 1,256 s at c9a2004 beside the lane's final stage (its lane placement step 1,078 s), 1,619 s at 0545a8d beside the lane's detailed route at 14 threads, and 1,281 s at a484003 beside the top's placement (9 steps passed each time), against the 20 minutes aimed at; the lane's synthesis and placement lie on its critical path (1,433 s at 0545a8d). The lane's bench runs take about 28 s together on an idle machine (runs/bench-02). The top's nine runs simulate 319,629 cycles and took 50 s together beside a lane route at 0545a8d, against the 40 s aimed at; they have not been timed on an idle machine.

## Tools

The project needs these installed tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and the OpenROAD flow scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, OpenSTA, KLayout, Python 3 with NumPy, and pytest (installed by `.ci/run`).

## Use

The test command is `make ci`. It runs the Python tests (the model's, and those of the ECO round's open-net test on small SPEF files), the transform's unit bench, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane flow through global placement with its gate (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the floorplan check, and `signoff run --early` on the placed lane and on the top's synthesized netlist.

Other targets: `make synth|floorplan|gplace|place|cts|groute|route|final|eco|lane-abstract` for the lane, `make top-place|top-final|top-eco|top-abstract|top-check|top-timing|top-signoff` for the top, `make checks`, `make scan-sim|four-state LEVEL=...`, `make flat-timing`, `make signoff` (hours, outside CI), `make cases` (regenerates tests/cases/) and `make pinlist`.

`build/` holds every generated file and is never committed.
