# Sefton-CCLM

Sefton-CCLM is the cross-component linear-model (CCLM) chroma search of a 4K60 VVC intra encoder, implemented in ASAP7 for a 1.1 GHz core clock (909 ps at SS, 0.63 V, 100 C). For every 16x16 chroma block it fits the CCLM, CCLM-left and CCLM-top models for Cb and Cr, scores them by Hadamard SATD, and runs the winner through a 16-point DCT-II, quantization, the inverse transform and reconstruction. The top level `sefton_cclm` holds four hardened lanes `cclm_lane`, a 2048x39 above-line memory with SECDED, the wavefront dispatcher, the spine and an AXI4-Lite register block on a half-rate clock.

<img src="runs/top-03-place.png" alt="top placement" width="240">

The picture is the top's detailed placement on the tall trial lane (run top-03), 358.8 x 610.2 um. The four lanes are the dark blocks on either side of the spine, the above-line memory stands in the spine, and the top's own logic is coloured by unit.

**Status: not signed off.** The design is at its trial netlist. Both levels are synthesized and placed on trial outlines. An earlier lane netlist has been taken through its clock tree and global routing, and the top through its clock tree and a congested global route. No level has been routed in detail, so there is no GDS and no full `signoff run`. The RTL is not frozen.

## Targets and measured results

Figures come from the commits and runs named in each row. Runs are recorded in `runs/`, whose table `runs/runs.csv` lists every run.

| target | specification | measured | source |
|---|---|---|---|
| throughput | at most 640 cycles per Cb/Cr pair per lane | 599.8 (lane testbench), 601.5 (top testbench, slowest lane with all four lanes busy) | workload runs at b4aad14 |
| recon-to-fit loop | at most 13 cycles | 12 (RTL assertions, and 10 register stages plus 2 shared-datapath cycles counted on the placed netlist) | lane RTL, `scripts/check_latency.py` on lane-05 |
| spine latency, each way | at most 5 cycles | 4 for lanes 0 and 2, 5 for lanes 1 and 3 (RTL assertions and the netlist count) | top RTL, `scripts/check_latency.py` on top-03 |
| setup at SS, lane | WNS 0 at sign-off; within 45 ps after placement | -4.5 ps (TNS -15.9 ps) after detailed placement with the reworked transform, on the tall trial outline; the earlier netlist read -51.1 ps placed, -1.2 ps after the tree and repair and -36.0 ps after global routing and repair | lane-08 at b3690d2; lane-05 and lane-06 at 1f275cd |
| setup at SS, top | as above | -80.4 ps after detailed placement and one repair round, all of it on the lane chains' scan outputs (the top's own paths within 38 ps); -313.3 ps after the clock tree on its own trunk and setup repair | top-03 at 8381380, top-06 at 3832bdd |
| hold at FF | 0 | lane -4.0 ps after detailed placement, before any hold repair, and +14.2 ps after global routing on the earlier netlist; top -376.2 ps where hold repair stopped after the tree | lane-08, lane-06, top-06 |
| lane size | about 26,000 cells planned; at most 78,000 synthesized cells (1.5 times the specification's 52,000) | 107,217 cells after the transform's rework from 131,375 | lane-08 at b3690d2, runs/lane-size |
| top size, own cells | about 12,000 planned; at most 36,000 synthesized | 33,858 cells | top synthesis of the CI run at e863eb6 |
| SLVT share per level | at most 32% | lane 18.9% after global routing, top 24.2% after detailed placement | lane-06, top-03 (`scripts/check_slvt.py`) |
| lane utilization | 54% on the routed lane | 46.5% after global routing on the trial outline | lane-06 |
| channels between lanes | at most 12 um | 10.008 um | top-03 |
| top outline | near 1.7:1 | 358.8 x 610.2 um, 1.70 | top-03 |
| pin order | as doc/pinlist.csv | 542 pins in order on the south edge | top-03 |
| global routing | no overflow | lane 0; top 114 (M5 63, M7 31, M4 14) beside the above-line memory | lane-06, top-05 |
| scan shift through every chain | passes | passes at both levels: lane chains of 4,052 flops, top chains 0 to 3 of 16,208 through the lanes and their lockup latches, chains 4 and 5 of 6,535 and 6,536 | `make scan-sim` on lane-05 and top-03 |
| four-state simulation after reset | no control output unknown | passes at both levels on the synthesized netlists of ffbaf4c (top) and 147475f (lane); the placed databases of lane-05 and top-03, older than the fix, left the stream outputs' first and last flags unknown | `make four-state` with `SCAN_ODB` on each synthesized database |
| flat timing over both levels | every lane port on its budget in all four placements | placement estimates only: setup -140.6 ps at SS, hold -11.3 ps at FF, 2,318 port figures over the trial budgets | flat-00 |
| static IR drop | 3% per rail (1.0% lane, 2.0% top) | not run | |
| detailed routing, DRC, LVS, antennas | clean | not run: the lane's detailed routing ran out of memory at 33.8 GB | lane-06 |

## What is closed and what is open

Closed at this commit:
- The specification (doc/plan.rst), the interface specification (doc/interface.rst), the review table (doc/design_review.rst), integration notes (doc/integration.rst) and the top floorplan reference (doc/top_floorplan.rst).
- A bit-exact Python reference model (model/) and the testbench vectors it writes (tests/cases/).
- The whole RTL at full size, both levels, with the project's own register-file and memory models.
- Self-checking testbenches of the lane (ten runs) and the top (seven runs, whose sustained workload keeps all four lanes busy at once), and a unit testbench of the transform. In the CI run at f808414 coverage was 99.1% of lines and 98.1% of branches at the lane and 99.4% and 98.9% at the top, and the top's is the same at b4aad14. The mutant check passes at both levels, the lane with 29 of 30 and 19 of 20 at a4b4c91 and the top with 28 of 30 and 18 of 20 at f550125 (runs/mutants-01).
- Constraints by level and mode (sdc/), a make-driven flow on the OpenROAD flow scripts with the project's own floorplan, pin, grid, scan, lockup-latch, clock and ECO scripts (flow/), and the pin list (doc/pinlist.csv) generated by scripts/gen_pinlist.py.
- The project's own checks: SLVT share, lane utilization, channels, pin order, register-stage latencies and the IR sum (`make checks`, each shown failing on a doctored input by `make checks-doctored`), the scan shift and four-state simulations (`make scan-sim`, `make four-state`, shown failing by `make scan-doctored`), flat timing over both levels (`make flat-timing`), and `make signoff`, which chains the rebuild, sign-off and all of these.

Open:
- The lane is 37% over its cell limit after the transform's rework (107,217 against 78,000; signoff/pending). The arithmetic floor of the transform at four samples per cycle per pass is about 25,000 cells, so the limit is not ruled out, but the mapping costs about 2.8 times that floor (runs/lane-size).
- The lane's reworked netlist is placed (lane-08, -4.5 ps) but has not been taken through its clock tree and routing. Only the earlier netlist went through the tree and global routing (lane-05, lane-06).
- The top's placed setup misses on the lane chains' scan outputs, which run from `u_lane3` in the north-east to the south edge (-80.4 ps, review row F11). Its clock tree does not converge yet: on its own trunk the regions agree within 27 ps, but clock gates and their branches arrive apart from the ungated registers, setup repair stops at -313.3 ps and hold repair at -376.2 ps (top-06), and the lanes' insertion delay is not yet balanced. Global routing overflows by 114 beside the above-line memory (top-05).
- No level is routed in detail, so GDS, extraction, the ECO stage's first real run, the routed lane's views, the IR drop, DRC, LVS and the full sign-off at both levels have not run. The lane's detailed routing ran out of memory on a machine shared with other runs.
- Flat timing has run on placement estimates only. The lane's port budgets are trial ones and miss for the above-line responses, the north lanes' inbound streams and every scan port behind a lockup latch (flat-00). Synthesis merged the spine's four lane reset registers into one, so the north lanes miss on `rst_n`.
- The lane outline was sized from an area that counted the memories twice, so the routed lane will read below 54% (signoff/pending). The outline is fixed at RTL freeze.
- Mutant survivors (runs/mutants-01): lane 2 and top 4. Four of them change no output, by the arguments in the run record: the inverted sign carry of the inverse vertical engine cancels over a vector's four phases, the scorer's residual start stuck at 1 fills the first-flag queue with the flag of the block last scored, which is the right one whenever a block's first coefficient beat leaves, the register-file read flag stuck at 1 loads data that no reader takes, and the dispatcher's `slot_last_bx` loaded in reset is rewritten before it is read. The recon collector's inverted block flag moves only the cycle in which an input beat is taken, which no data check sees. The downsampler's line flag stuck at 1 is caught by the lane testbench, but the top case that reaches it in lane 1 would take about 96,000 more cycles.
- The lane and top testbenches together take more than the 40 s aimed at. At b4aad14 the four-lane check is part of the workload run, and the top's runs simulate 218 us in place of 240, but timed one after another at a load of 7 to 8.5 they took 11.1 to 15.8 s and 36.4 to 41.9 s, against 12.1 to 13.3 s and 39.6 to 47.0 s before (runs/mutants-01).
- Tests still partial: F3 (a dispatcher without the two-picture rule passes the top testbench) and no testbench run at `SCORE_WIDTH` 8 (R13 rests on run lane-width).
- The two register-file wrappers, the two benches' random, verdict and file-reading routines, and the block that arms the RTL assertions after the first long reset (written out in ten RTL units, two of them added by the transform's rework) are near copies that could each be one shared piece.

## Tools

The project needs these installed tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and the OpenROAD flow scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, OpenSTA, KLayout, Python 3 with NumPy, and pytest (installed by `.ci/run`).

## Use

The test command is `make ci`. It runs the model's tests, the transform's unit bench, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane flow through global placement with its gate (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the floorplan check, and `signoff run --early` on the placed lane and on the top's synthesized netlist. On a clean clone with an empty home folder it took 1,164 s at 38ac140 (9 steps passed), within the 20 minutes aimed at. The lane's synthesis, global placement and gate take most of it (1,026 s).

Other targets: `make synth|floorplan|gplace|place|cts|groute|route|final|eco|lane-abstract` for the lane, `make top-place|top-final|top-eco|top-check|top-timing|top-signoff` for the top, `make checks`, `make scan-sim|four-state LEVEL=...`, `make flat-timing`, `make signoff` (hours, outside CI), `make cases` (regenerates tests/cases/) and `make pinlist`.

`build/` holds every generated file and is never committed.
