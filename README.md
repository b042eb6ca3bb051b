# Sefton-CCLM

Sefton-CCLM is the cross-component linear-model (CCLM) chroma search of a 4K60 VVC intra encoder, implemented in ASAP7 for a 1.1 GHz core clock (909 ps at SS, 0.63 V, 100 C). For every 16x16 chroma block it fits the CCLM, CCLM-left and CCLM-top models for Cb and Cr, scores them by Hadamard SATD, and runs the winner through a 16-point DCT-II, quantization, the inverse transform and reconstruction. The top level `sefton_cclm` holds four hardened lanes `cclm_lane`, a 2048x39 above-line memory with SECDED, the wavefront dispatcher, the spine and an AXI4-Lite register block on a half-rate clock.

<img src="runs/top-11-groute.png" alt="top after global routing" width="240">

The picture is the top after its clock tree and global routing (run top-11), 317.1 x 539.5 um, with the lanes' views on either side of the spine and the above-line memory in the spine.

**Status: not signed off.** The RTL is frozen at ced6ddb and the lane's outline is fixed at 135.54 x 248.67 um. The lane is routed, but only through the detailed router's first iteration, which leaves 27,180 violations, and it has its GDS, extraction, per-corner views and a full `signoff run` on that database (lane-12). The top has its clock tree on the lane's own tree and a global route without overflow (top-11), but its detailed route needs more memory than was free beside the lane's and did not finish (top-12), so the top has no routed database, GDS or full sign-off yet, and no flat timing on extracted parasitics exists.

## Targets and measured results

Figures come from the commits and runs named in each row. Runs are recorded in `runs/`, whose table `runs/runs.csv` lists every run. Figures that involve a lane inside the top rest on the placed lane's views with an ideal clock and are estimates.

| target | specification | measured | source |
|---|---|---|---|
| throughput | at most 640 cycles per Cb/Cr pair per lane | 599.8 (lane testbench), 602.7 (top testbench, slowest lane with all four lanes busy) | workload runs at b4aad14 (lane) and 0240d56 (top, runs/bench-02) |
| recon-to-fit loop | at most 13 cycles | 12 (RTL assertions, and 10 register stages plus 2 shared-datapath cycles counted on the placed netlist) | lane RTL, `scripts/check_latency.py` on lane-05 |
| spine latency, each way | at most 5 cycles | 4 for lanes 0 and 2, 5 for lanes 1 and 3 (RTL assertions and the netlist count) | top RTL, `scripts/check_latency.py` on top-03 |
| setup at SS, lane | WNS 0 at sign-off; within 45 ps after placement | -26.0 ps after detailed placement, -9.9 ps after the tree and its repair, -37.1 ps after global routing without repair, -47.3 ps at sign-off on the routed lane before any ECO round (83 endpoints) | lane-09, lane-10, lane-12 at 31de063 |
| setup at SS, top | as above | -191.2 ps after detailed placement (above-line write from lane 3's queue), -114.4 ps after its tree on the lane's own views, -175.1 ps on the global route without repair (the arbiter and the reconstructed chroma outputs fed across the memory from lane 3's queues) | top-07, top-11 |
| hold at FF | 0 | lane -50.3 ps at sign-off on the routed lane before any ECO round (1,226 endpoints, mostly scan inputs); top -92.6 ps on the global route (scan inputs between the band and the stations) | lane-12, top-11 |
| lane size | about 26,000 cells planned; at most 78,000 synthesized cells (1.5 times the specification's 52,000) | 107,220 cells in the frozen RTL; three attempts missed (transform rework from 131,375; adder mapping, lane-09; one horizontal engine for both directions, 99,929 cells, kept as a patch) | lane-09 at 31de063, runs/lane-size, runs/lane-size-3 |
| top size, own cells | about 12,000 planned; at most 36,000 synthesized | 33,876 cells | top synthesis at fdb44a3 |
| SLVT share per level | at most 32% | lane 16.5% on the routed lane; top 24.2% after detailed placement on an earlier netlist | lane-12, top-03 (`scripts/check_slvt.py`) |
| lane utilization | 54% on the routed lane | 55.3% on the routed lane (52 to 56% accepted), before the ECO's hold buffers | lane-12 (`scripts/check_utilization.py`) |
| channels between lanes | at most 12 um | 10.002 um | top-07 |
| top outline | near 1.7:1 | 317.1 x 539.5 um, 1.70 | top-07 |
| pin order | as doc/pinlist.csv | 542 pins in order on the south edge | top-07 (floorplan check) |
| global routing | no overflow | lane 0, top 0 | lane-11, top-11 |
| scan shift through every chain | passes | passes at both levels, the lane on its routed netlist (four chains of 4,040 and 4,041 flops); chains 0 to 3 of the top end at a register in the south band (16,161 and 16,165 cycles) | `make scan-sim` on the routed lane of lane-12 and a placed top at ced6ddb |
| four-state simulation after reset | no control output unknown | passes at both levels | `make four-state` on the routed lane of lane-12 and a placed top at ced6ddb |
| flat timing over both levels | every lane port on its budget in all four placements | placement estimates only (flat-00); not run on extracted parasitics, because the top is not routed. On the top's global route the stations meet the lanes' port registers for setup in all four placements and miss hold by 3.8 ps at most | flat-00, top-11 |
| static IR drop | 3% per rail (1.0% lane, 2.0% top) | lane 1.38% on VDD and 1.32% on VSS at sign-off, worst at the west memory column; top not run | lane-12 |
| detailed routing, DRC, LVS, antennas | clean | lane routed through the router's first iteration alone (27,180 violations, 59 min, 34.4 GB), sign-off's DRC deck 216 markers in 13 rules, its routing check 15,913, LVS 1,060 shorts; the top's router needs over 16 GB and was ended at 30% of its first iteration (3,626 violations) | lane-12, top-12 |

## What is closed and what is open

Closed at this commit:
- The specification (doc/plan.rst), the interface specification (doc/interface.rst), the review table (doc/design_review.rst), integration notes (doc/integration.rst) and the top floorplan reference (doc/top_floorplan.rst).
- A bit-exact Python reference model (model/) and the testbench vectors it writes (tests/cases/).
- The whole RTL at full size, both levels, with the project's own register-file and memory models. The RTL is frozen at ced6ddb, whose last changes end scan chains 0 to 3 at a register in the south band and give each lane its own reset register (review rows F11 and F12).
- The lane's outline, 135.54 x 248.67 um, derived for 54% routed utilization from the growth measured on earlier passes (flow/cclm_lane/config.mk, doc/plan.rst), and the top's 317.1 x 539.5 um that follows from it.
- Self-checking testbenches of the lane (ten runs) and the top (seven runs, whose sustained workload keeps all four lanes busy at once), and a unit testbench of the transform. Coverage is 99.1% of lines and 98.4% of branches at the lane and 99.6% and 99.1% at the top (0240d56), and is part of CI. The mutant check passes at both levels, the lane with 29 of 30 and 19 of 20 at a4b4c91 and the top with 28 of 30 and 18 of 20 at b4aad14 (runs/mutants-01).
- Constraints by level and mode (sdc/), a make-driven flow on the OpenROAD flow scripts with the project's own floorplan, pin, grid, scan, lockup-latch, clock and ECO scripts (flow/), and the pin list (doc/pinlist.csv) generated by scripts/gen_pinlist.py. The top has its own clock tree below a trunk, balanced to the lanes' own insertion delay at both corners with `aclk` within 5.1 ps of `clk` (top-11), and its global route has no overflow (top-11).
- The lane routed through the router's first iteration, with its GDS, extraction and per-corner views (`make lane-abstract`, one corner a session), and a full `signoff run` of the lane on that database (lane-12). It passes lock, design, bench, coverage, placement, structure (after its unread inputs were listed), grid, crossings, equivalence, macros, parasitics, power, corners, sdc, constrained and exceptions; what fails stands in signoff/pending and below.
- The project's own checks: SLVT share, lane utilization, channels, pin order, register-stage latencies and the IR sum (`make checks`, each shown failing on a doctored input by `make checks-doctored`), the scan shift and four-state simulations (`make scan-sim`, `make four-state`, shown failing by `make scan-doctored`), flat timing over both levels (`make flat-timing`), and `make signoff`, which chains the rebuild, sign-off and all of these.

Open:
- The lane's detailed route has not converged. Its first iteration takes about an hour at 8 threads and 34 GB and leaves 27,180 violations (lane-12), and the later iterations were slower, so this pass capped the router after the first iteration to get a routed database for the rest of the flow. LVS therefore reads 1,060 shorts, and DRC and the ECO round mean little until the route is clean. The global placement's target density of 0.62 on a core at 55% left the south-east corner empty and packed the rest; a target near the utilization is the fix in view (lane-12).
- Lane sign-off misses (signoff/pending): setup -47.3 ps and hold -50.3 ps at FF before any ECO round, port register skew 65.3 ps against 45.5 ps, 104 scan enable pins over the slew limit and the scan outputs without a buffer, IR drop 1.38% against the lane's 1.0% share at the west memory column, the gate-level runs, which all stop at the first clock edge from an all-ones start on the memory model's read/write collision assertion, which is not held off until the first reset as the RTL's assertions are, and the rtl check's register comparison, which finds 1,572 of 16,253 registers different from the RTL while equivalence passes on the same netlist (not yet diagnosed). The run was made without `--record`, so its record check has no row.
- The lane's clock tree balances its 270 clock gates against the ungated registers only roughly (147 ps of skew at SS), so its tree stage needs 6,329 hold buffers (lane-10). Hanging the memories' clock pins where the gated corner turns arrive, and balancing the gated branches as the top's tree does, are the fixes in view.
- The top is not routed in detail. Its router needs over 16 GB at 4 threads and could not run beside the lane's (top-12), so the top has no final database, GDS, ECO round, extraction or full sign-off, and its whole sign-off run fails every check that reads them. On its global route it misses setup by 175.1 ps (lane 3's queues across the memory) and hold by 92.6 ps (scan inputs), with repair left to the ECO stage (top-11). Its gate-level runs stop as the lane's do. The top's ECO script has not run.
- The lane's port budgets are still the trial 35% of the period, because flat timing on extracted parasitics needs the routed top. Flat timing has run on placement estimates only (flat-00).
- The lane is 37% over its cell limit (107,220 against 78,000; signoff/pending), and the limit stands as missed after three attempts: the transform's rework (runs/lane-size), the adder mapping (lane-09) and one horizontal engine shared by the forward and inverse passes (runs/lane-size-3). The best of them, 99,929 cells with placement at -9.3 ps, is still 28% over and is kept as a patch that the frozen RTL does not carry. The transform's three engines, quantizers and corner turns alone hold about 60,000 cells at four samples per cycle.
- Mutant survivors (runs/mutants-01): lane 2 and top 4. Four of them change no output, by the arguments in the run record: the inverted sign carry of the inverse vertical engine cancels over a vector's four phases, the scorer's residual start stuck at 1 fills the first-flag queue with the flag of the block last scored, which is the right one whenever a block's first coefficient beat leaves, the register-file read flag stuck at 1 loads data that no reader takes, and the dispatcher's `slot_last_bx` loaded in reset is rewritten before it is read. The recon collector's inverted block flag moves only the cycle in which an input beat is taken, which no data check sees. The downsampler's line flag stuck at 1 is caught by the lane testbench, but the top case that reaches it in lane 1 would take about 96,000 more cycles.
- The lane and top testbenches took 28.2 to 29.1 s together, one run after another at a load of 11.2 to 11.9 (6.6 to 6.8 s and 21.5 to 22.4 s), where the same programs took 47.6 to 57.6 s on the machine of runs/mutants-01, so whether they stay under the 40 s aimed at depends on the machine's state. A top cycle costs 0.08 to 0.14 ms, set by the RTL, and no run could be shortened without losing a check (runs/bench-02).
- Tests still partial: no testbench run at `SCORE_WIDTH` 8 (R13 rests on run lane-width).
- Near copies still to merge: the two register-file wrappers and their memory models, the quantizer's and dequantizer's carry-save rows, the benches' random, verdict and file-reading routines, and the block that arms the RTL assertions after the first long reset (ten RTL units). They were left at RTL freeze, because a change would move the mutant draw and the lane's netlist.

## Tools

The project needs these installed tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and the OpenROAD flow scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, OpenSTA, KLayout, Python 3 with NumPy, and pytest (installed by `.ci/run`).

## Use

The test command is `make ci`. It runs the model's tests, the transform's unit bench, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane flow through global placement with its gate (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the floorplan check, and `signoff run --early` on the placed lane and on the top's synthesized netlist. On a clean clone with an empty home folder it took 1,383 s at 79e4ce7 (9 steps passed), over the 20 minutes aimed at, while the lane's full sign-off run went on beside it at six jobs, and 1,561 s at 8145b2a beside the lane's router. The lane's synthesis, global placement and gate take most of it (1,190 s).

Other targets: `make synth|floorplan|gplace|place|cts|groute|route|final|eco|lane-abstract` for the lane, `make top-place|top-final|top-eco|top-check|top-timing|top-signoff` for the top, `make checks`, `make scan-sim|four-state LEVEL=...`, `make flat-timing`, `make signoff` (hours, outside CI), `make cases` (regenerates tests/cases/) and `make pinlist`.

`build/` holds every generated file and is never committed.
