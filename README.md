# Sefton-CCLM

Sefton-CCLM is the cross-component linear-model (CCLM) chroma search of a 4K60 VVC intra encoder, implemented in ASAP7 for a 1.1 GHz core clock (909 ps at SS, 0.63 V, 100 C). For every 16x16 chroma block it fits the CCLM, CCLM-left and CCLM-top models for Cb and Cr, scores them by Hadamard SATD, and runs the winner through a 16-point DCT-II, quantization, the inverse transform and reconstruction. The top level `sefton_cclm` holds four hardened lanes `cclm_lane`, a 2048x39 above-line memory with SECDED, the wavefront dispatcher, the spine and an AXI4-Lite register block on a half-rate clock.

<img src="runs/top-07-place.png" alt="top placement" width="240">

The picture is the top's detailed placement on the lane's freeze outline (run top-07), 317.1 x 539.5 um. The four lanes are the dark blocks on either side of the spine, the above-line memory stands in the spine, and the top's own logic is coloured by unit.

**Status: not signed off.** The RTL is frozen at ced6ddb and the lane's outline is fixed at 135.54 x 248.67 um. The lane has been taken through its clock tree and global routing on that outline (lane-10), and the top through its own clock tree and a global route without overflow on the placed lane's views (top-08, top-09). Detailed routing was started at both levels and stopped unfinished (lane-11, top-09), so neither level has a routed database, GDS or full `signoff run` yet.

## Targets and measured results

Figures come from the commits and runs named in each row. Runs are recorded in `runs/`, whose table `runs/runs.csv` lists every run. Figures that involve a lane inside the top rest on the placed lane's views with an ideal clock and are estimates.

| target | specification | measured | source |
|---|---|---|---|
| throughput | at most 640 cycles per Cb/Cr pair per lane | 599.8 (lane testbench), 602.7 (top testbench, slowest lane with all four lanes busy) | workload runs at b4aad14 (lane) and 0240d56 (top, runs/bench-02) |
| recon-to-fit loop | at most 13 cycles | 12 (RTL assertions, and 10 register stages plus 2 shared-datapath cycles counted on the placed netlist) | lane RTL, `scripts/check_latency.py` on lane-05 |
| spine latency, each way | at most 5 cycles | 4 for lanes 0 and 2, 5 for lanes 1 and 3 (RTL assertions and the netlist count) | top RTL, `scripts/check_latency.py` on top-03 |
| setup at SS, lane | WNS 0 at sign-off; within 45 ps after placement | -26.0 ps after detailed placement, -9.9 ps after the tree and its repair, -37.1 ps after global routing without repair | lane-09, lane-10 at 31de063 |
| setup at SS, top | as above | -191.2 ps after detailed placement (above-line write from lane 3's queue), -124.3 ps after its own tree and repair (clock-gate enables) | top-07, top-08 |
| hold at FF | 0 | lane -55.3 ps after global routing, with 6,329 hold buffers from the tree stage and no repair after global routing; top -53.2 ps after its tree and 8,440 hold buffers | lane-10, top-08 |
| lane size | about 26,000 cells planned; at most 78,000 synthesized cells (1.5 times the specification's 52,000) | 107,220 cells in the frozen RTL; three attempts missed (transform rework from 131,375; adder mapping, lane-09; one horizontal engine for both directions, 99,929 cells, kept as a patch) | lane-09 at 31de063, runs/lane-size, runs/lane-size-3 |
| top size, own cells | about 12,000 planned; at most 36,000 synthesized | 33,876 cells | top synthesis at fdb44a3 |
| SLVT share per level | at most 32% | lane 18.9% after global routing, top 24.2% after detailed placement, both on earlier netlists | lane-06, top-03 (`scripts/check_slvt.py`) |
| lane utilization | 54% on the routed lane | 50.9% placed, 55.3% after the tree and global routing | lane-09, lane-10 |
| channels between lanes | at most 12 um | 10.002 um | top-07 |
| top outline | near 1.7:1 | 317.1 x 539.5 um, 1.70 | top-07 |
| pin order | as doc/pinlist.csv | 542 pins in order on the south edge | top-07 (floorplan check) |
| global routing | no overflow | lane 0, top 0 | lane-10, top-09 |
| scan shift through every chain | passes | passes at both levels; chains 0 to 3 of the top end at a register in the south band (16,161 and 16,165 cycles) | `make scan-sim` on the placed lane of lane-09 and a placed top at ced6ddb |
| four-state simulation after reset | no control output unknown | passes at both levels | `make four-state` on the placed lane of lane-09 and a placed top at ced6ddb |
| flat timing over both levels | every lane port on its budget in all four placements | placement estimates only (flat-00); not run on extracted parasitics | flat-00 |
| static IR drop | 3% per rail (1.0% lane, 2.0% top) | not run | |
| detailed routing, DRC, LVS, antennas | clean | not reached: the lane's router left 30,654 violations after its first iteration (66 min, 33.5 GB) and was stopped in its second; the top's was stopped in its first | lane-11, top-09 |

## What is closed and what is open

Closed at this commit:
- The specification (doc/plan.rst), the interface specification (doc/interface.rst), the review table (doc/design_review.rst), integration notes (doc/integration.rst) and the top floorplan reference (doc/top_floorplan.rst).
- A bit-exact Python reference model (model/) and the testbench vectors it writes (tests/cases/).
- The whole RTL at full size, both levels, with the project's own register-file and memory models. The RTL is frozen at ced6ddb, whose last changes end scan chains 0 to 3 at a register in the south band and give each lane its own reset register (review rows F11 and F12).
- The lane's outline, 135.54 x 248.67 um, derived for 54% routed utilization from the growth measured on earlier passes (flow/cclm_lane/config.mk, doc/plan.rst), and the top's 317.1 x 539.5 um that follows from it.
- Self-checking testbenches of the lane (ten runs) and the top (seven runs, whose sustained workload keeps all four lanes busy at once), and a unit testbench of the transform. Coverage is 99.1% of lines and 98.4% of branches at the lane and 99.6% and 99.1% at the top (0240d56), and is part of CI. The mutant check passes at both levels, the lane with 29 of 30 and 19 of 20 at a4b4c91 and the top with 28 of 30 and 18 of 20 at b4aad14 (runs/mutants-01).
- Constraints by level and mode (sdc/), a make-driven flow on the OpenROAD flow scripts with the project's own floorplan, pin, grid, scan, lockup-latch, clock and ECO scripts (flow/), and the pin list (doc/pinlist.csv) generated by scripts/gen_pinlist.py. The top has its own clock tree below a trunk, balanced over both corners (top-08), and its global route no longer overflows (top-09).
- The project's own checks: SLVT share, lane utilization, channels, pin order, register-stage latencies and the IR sum (`make checks`, each shown failing on a doctored input by `make checks-doctored`), the scan shift and four-state simulations (`make scan-sim`, `make four-state`, shown failing by `make scan-doctored`), flat timing over both levels (`make flat-timing`), and `make signoff`, which chains the rebuild, sign-off and all of these.

Open:
- Neither level is routed in detail. The lane's router left 30,654 violations after a first iteration of 66 minutes at 8 threads (33.5 GB), nearly all on M2 and M3, which carried 440 of 576 mm of wire while M4 to M6 stayed below 16% (lane-11). Global routing of the lane is now given less of M2 and M3 (flow/cclm_lane/pre_global_route.tcl), which moved a fifth of the demand to M4 and M5; a router run with it stood at 5,815 violations halfway through its first iteration against 6,337 before, and was stopped there. The top's router was stopped in its first iteration (top-09). So there is no GDS, extraction, ECO run, routed lane view, IR drop, DRC, LVS or full sign-off run at either level, and the lane's port budgets are not yet written from flat timing.
- The lane's clock tree balances its 270 clock gates against the ungated registers only roughly (147 ps of skew at SS), so its tree stage needs 6,329 hold buffers and the hold repair after global routing did not converge (lane-10). That repair is left to the ECO stage, whose script now reroutes only the nets whose pins changed; it has not been run. Hanging the memories' clock pins where the gated corner turns arrive, and balancing the gated branches as the top's tree does, are the fixes in view.
- The top misses setup by 124.3 ps after its tree (clock-gate enables, the above-line write across the memory, the reconstructed chroma outputs from lane 3's queues) and hold by 53.2 ps (scan inputs behind AXI registers whose `aclk` chain is aligned at SS only), on views of the placed lane without insertion delay (top-08).
- The lane is 37% over its cell limit (107,220 against 78,000; signoff/pending), and the limit stands as missed after three attempts: the transform's rework (runs/lane-size), the adder mapping (lane-09) and one horizontal engine shared by the forward and inverse passes (runs/lane-size-3). The best of them, 99,929 cells with placement at -9.3 ps, is still 28% over and is kept as a patch that the frozen RTL does not carry. The transform's three engines, quantizers and corner turns alone hold about 60,000 cells at four samples per cycle.
- Flat timing has run on placement estimates only (flat-00).
- Mutant survivors (runs/mutants-01): lane 2 and top 4. Four of them change no output, by the arguments in the run record: the inverted sign carry of the inverse vertical engine cancels over a vector's four phases, the scorer's residual start stuck at 1 fills the first-flag queue with the flag of the block last scored, which is the right one whenever a block's first coefficient beat leaves, the register-file read flag stuck at 1 loads data that no reader takes, and the dispatcher's `slot_last_bx` loaded in reset is rewritten before it is read. The recon collector's inverted block flag moves only the cycle in which an input beat is taken, which no data check sees. The downsampler's line flag stuck at 1 is caught by the lane testbench, but the top case that reaches it in lane 1 would take about 96,000 more cycles.
- The lane and top testbenches took 28.2 to 29.1 s together, one run after another at a load of 11.2 to 11.9 (6.6 to 6.8 s and 21.5 to 22.4 s), where the same programs took 47.6 to 57.6 s on the machine of runs/mutants-01, so whether they stay under the 40 s aimed at depends on the machine's state. A top cycle costs 0.08 to 0.14 ms, set by the RTL, and no run could be shortened without losing a check (runs/bench-02).
- Tests still partial: no testbench run at `SCORE_WIDTH` 8 (R13 rests on run lane-width).
- Near copies still to merge: the two register-file wrappers and their memory models, the quantizer's and dequantizer's carry-save rows, the benches' random, verdict and file-reading routines, and the block that arms the RTL assertions after the first long reset (ten RTL units). They were left at RTL freeze, because a change would move the mutant draw and the lane's netlist.

## Tools

The project needs these installed tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and the OpenROAD flow scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, OpenSTA, KLayout, Python 3 with NumPy, and pytest (installed by `.ci/run`).

## Use

The test command is `make ci`. It runs the model's tests, the transform's unit bench, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane flow through global placement with its gate (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the floorplan check, and `signoff run --early` on the placed lane and on the top's synthesized netlist. On a clean clone with an empty home folder it took 1,205 s at 244c003 (9 steps passed), at the edge of the 20 minutes aimed at, while the lane's router and then its global routing ran beside it on 8 threads. The lane's synthesis, global placement and gate take most of it.

Other targets: `make synth|floorplan|gplace|place|cts|groute|route|final|eco|lane-abstract` for the lane, `make top-place|top-final|top-eco|top-check|top-timing|top-signoff` for the top, `make checks`, `make scan-sim|four-state LEVEL=...`, `make flat-timing`, `make signoff` (hours, outside CI), `make cases` (regenerates tests/cases/) and `make pinlist`.

`build/` holds every generated file and is never committed.
