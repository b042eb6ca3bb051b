Sefton-CCLM design review
=========================

The plan of the design was reviewed against the project's requirements before design work, by working concrete cases through it. Rows R1 to R13 are the faults of the first review and S1 to S6 the cases of a second review. Rows F1 to F5 were found while the specification was written, F6 to F8 once the RTL and the testbenches existed, F9 to F12 in the first runs of the flow, F13 and F15 in the timing of the placed and routed top, F14 in the detailed route of the lane, F16 in the global route of the top, F17 in the timing and IR drop of the routed top, and F18 in the IR drop of the routed top. Each row gives the failing case, its severity, the fix and its state, and the committed test or run that checks it, or says that none does yet.

Tests are named by testbench, run and case. ``lane`` is ``tb/cclm_lane_tb.sv`` and ``top`` is ``tb/sefton_cclm_tb.sv``, a run is its ``+test`` value and a case is a folder under ``tests/cases``. Model tests are functions in ``tests/test_model.py``. Every output beat of a testbench run is compared in order with the beat that the reference model gives for its case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix and state
     - test or run
   * - R1
     - The transpose buffers move four coefficients per cycle, so Cb and Cr take 256 cycles through the transform. With fit 13 and scoring 384 a straight sequence ends at 653 cycles or later, over the 640 target.
     - serious
     - Fixed. The final inverse pass emits first the rows that the next block's template can pick, and the next fit starts on them. The loop measures 594 to 611 cycles, 597 on average.
     - ``lane`` test=workload on lane_row and ``top`` test=workload on top_workload print ``FIGURE pair_cycles`` (599.8 and 602.7), which sign-off holds to 640. The lane run fails outside the 597 to 614 cycles that the specification derives for a pair, and the top run fails above 640. The top figure is the slowest lane over the whole CTUs of the case's first picture, in which all four lanes are busy. A copy of the lane whose scorer yields the luma port to every reconstruction read, whichever memory it reads, gave 692.7 and 693.0 and failed both runs, and a copy whose transform ignores the bottom-row-first order gave 615.2 and failed the lane run.
   * - R2
     - An 80-bit chroma beat of one component is two 64-bit words for one write port, so back-to-back blocks leave 16 beats unwritten after 32 cycles.
     - serious
     - Fixed. A chroma beat holds four Cb and four Cr samples at the same positions, one word for each memory.
     - ``lane`` test=chroma_rate on lane_row, with luma offered in 30% of cycles and chroma in every cycle, fails unless a whole block of chroma is taken on consecutive cycles
   * - R3
     - The downsampler's left tap needs luma at x = -1, which arrived with an earlier block and was stored nowhere.
     - serious
     - Fixed. The neighbour memory keeps the luma column left of each block row as sums of row pairs, and only the template positions that a selection can pick.
     - ``lane`` test=workload on lane_row (three CTUs of a row, left neighbours inside a CTU and across CTU edges), ``lane`` test=row0 on lane_top, and ``top`` test=workload on top_workload and test=pictures on top_pictures (partial CTUs at the right and bottom edges)
   * - R4
     - Outbound had credits only toward the dispatcher. Holding ``coeff_out_ready`` low for 64 cycles leaves 30 beats with nowhere to go.
     - serious
     - Fixed. The collector grants each lane credits for an eight-entry queue per stream, and a lane without credit stalls its transform.
     - ``top`` test=long_stalls on top_narrow holds each output on its own for 200 to 1,200 cycles at a time while blocks 9 to 11 of each CTU row leave, over the whole picture, and requires every output beat to be held until taken. ``top`` test=axi_reset has random ready on every output over its first 12 blocks. ``lane`` test=stalls, test=long_stalls, test=poison and test=reset_out fail on any beat sent without credit.
   * - R5
     - The kit's memory models OR new data into old and have one address port, unlike the Liberty and LEF of the register files.
     - minor
     - Fixed. The project has its own models with the Liberty pin names and overwrite behaviour, and every testbench run uses them.
     - the macros check of sign-off (LEF, Liberty and model agree on pins) and its gate-level runs of the testbenches, which need the routed netlists and have not been run
   * - R6
     - A one-cycle core strobe is missed by the ``aclk`` register in one phase, and a one-period ``aclk`` command is seen twice by the core. Static timing passes both.
     - serious
     - Fixed. Commands cross as toggles, and events are counted in the core and read as stable totals.
     - ``top`` test=framing makes framing errors one at a time in each ``aclk`` phase and then in a burst on both streams, and reads the exact count after each. ``top`` test=pictures writes START and CLEAR alone and back to back in both orders, twice with the toggles in opposite directions, and reads STATUS after each, and ``top`` test=framing requires exactly one picture queued after its single START, so a START taken twice fails it. A CLEAR taken twice fails ``top`` test=pictures at the STATUS read after START and CLEAR in one write with two pictures queued, because the second CLEAR removes the start overflow that the refused START set. A copy of the dispatcher that repeats each CLEAR in the next cycle read 0x5 there against 0xd. Note that the bench's AXI master drives only on ``aclk`` edges, so both phases of ``clk`` are not reached separately.
   * - R7
     - A core reset alone in mid-block loses stream framing for every later picture, and AXI accepts a START while the core is in reset.
     - serious
     - Fixed. ``first`` marks a picture's first beat on every stream, inputs discard beats until ``first`` after a core reset, and AXI holds off core-side registers during a core reset.
     - ``top`` test=core_reset: six core resets in both ``aclk`` phases, at luma beat 300, chroma beat 70, coefficient beat 30, reconstruction beat 64, result 2 and luma beat 1. A START written during five of them must be accepted only after the core leaves reset, ID is read during the reset, a STATUS read is offered in the first cycle after one of them, and the picture is resent and checked after each. ``top`` test=framing checks that beats before ``first`` are discarded. ``lane`` test=reset and test=reset_out reset the lane at 8 and 9 points of its streams.
   * - R8
     - With one set of shadow settings, the last blocks of one picture are quantized with the next picture's QP, or the reverse.
     - serious
     - Fixed. Blocks carry their picture's tag and QP, and each lane loads its own settings with its first block of a picture.
     - ``top`` test=workload on top_workload: an 832x416 picture at QP 32, a 448x160 picture at QP 22 that joins it while two of its CTU rows still run on other lanes, and a 32x32 picture at QP 42. ``top`` test=pictures on top_pictures: 288x160 at QP 27, 320x160 at QP 37 that joins it, and 32x32 at QP 22, with settings written during the first picture and the third START written once the queue has an entry free. Both runs go to the end of the case.
   * - R9
     - An uncorrectable above-line error is used as read, so a wrong fit reaches the bitstream and spreads down the picture.
     - serious
     - Fixed. Poisoned samples give their models the maximum cost, and the first failing address is recorded.
     - ``top`` test=long_stalls on top_narrow plants one bit in entry 28 and two bits in entry 20, both read by blocks 0 and 1 of CTU rows 1 to 3, and at the end requires ECC_CORRECTED 6, ECC_UNCORRECTED 6 and ECC_FIRST 0x80000014, with outputs unchanged by the corrected fault and poisoned by the other. ``lane`` test=poison on lane_poison. The faults are planted through the memory model's plusargs (``+line_flip_addr``, ``+line_flip_mask``, and ``+line_flip2_addr``, ``+line_flip2_mask`` for a second one), which XOR the mask into every write of the address, so a planted fault is permanent.
   * - R10
     - Bumps on a 50 um grid alternating the rails carry 9.4 mA each. Scaled from an ASAP7 case, the top's drop is about 2.1% with pad feeds and 4.4% with point feeds, against a 1.5% share.
     - serious
     - Fixed in the plan. Each rail has its own 40 um bump grid fed as pad footprints, and the 3% is shared as 1.0% in the lane and 2.0% in the top.
     - the IR check of sign-off at each level, not run yet. No committed script adds the two drops yet.
   * - R11
     - At 54% on the freeze netlist, scan, the tree and repair would read 57 to 63% on the routed lane.
     - minor
     - Fixed in the plan. Utilization is measured on the routed lane, and the outline is sized at freeze with the growth that the first full pass measured.
     - lane floorplan check (``scripts/check_floorplan.py``), 54% within 2% on the routed lane. No lane has been routed yet.
   * - R12
     - With both transposes on the north edge, 12 um of rows remain at the spine edge, under the 14 um tap rule.
     - minor
     - Fixed. Transpose A stands upright beside the memory column and transpose B lies alone on the north edge, leaving 31.6 um of rows on the planned outline. Since F14 transpose B stands upright on the north edge, and on the lane's outline at RTL freeze 61.1 um of rows lie between its halo and the spine edge.
     - lane floorplan check (macro orientations and edges, rows of at least 14 um), which passed on the trial placement of run lane-02, and the tap rule of the early sign-off run, which has not passed on a placed lane yet
   * - R13
     - At ``SCORE_WIDTH`` = 8 one 64-bit word gives at most six samples of a component, so eight per cycle cannot be read.
     - minor
     - Fixed. Width 8 scores Cb and Cr side by side at four samples each, sharing the luma read. A pair was measured at about 476 cycles.
     - run record lane-width, with the lane's synthesized cells and the lane testbench's pair cycles at widths 2, 4 and 8 (1,111.9, 597.1 and 476.5), measured on lane_row as it stood then (CTU row 1 of 512x384). Every committed testbench run uses ``SCORE_WIDTH`` = 4.
   * - S1
     - Above-line luma with the two-row filter at a CTU row boundary. With the CTU's last two luma rows at 100 and 200 the line stores 150 where a decoder uses 200, so every CTU row after the first drifts from the decoder.
     - serious
     - Fixed in the model and the RTL. The writer stores the 1-2-1 filter of its last luma row, with its own left tap.
     - every ``lane`` run on lane_row and lane_poison, whose blocks read the line, and ``top`` test=workload, test=pictures and test=long_stalls, which reach blocks of CTU row 1 or later. Every ``lane`` run also checks each above-line write against the model. Model test ``test_templates_across_ctu_edge_use_the_line_filter``.
   * - S2
     - After a core reset the two input sources resume on different pictures (luma at picture 6, chroma at picture 5), and every beat count and flag still looks right.
     - serious
     - Settled outside the block. Both sources must share ``rst_n`` and restart at the first beat of the same picture, a rule on the sources in the interface specification. The core cannot see the fault.
     - none possible inside the block
   * - S3
     - A reset of one domain alone makes a false command through a toggle, after an odd number of commands.
     - serious
     - Fixed. While either reset is active and for two ``clk`` cycles after, the core's copy follows the live toggle and detection is suppressed.
     - ``top`` test=core_reset. Its last reset follows seven STARTs, and STATUS must then show one picture queued. ``top`` test=axi_reset reads STATUS after each AXI reset alone, the first following a single START, and requires one picture queued with the start overflow bit clear, then PICTURES at 0 at the end. With the suppression removed from a copy of the dispatcher, the run failed at the first reset (STATUS 0xb, expected 0x3).
   * - S4
     - The next picture's first row overwrites above-line entries that the current picture's last row still needs (640x512 pictures, lane 0 starts the next picture in step 5 and row 3 reads in step 6).
     - serious
     - Fixed in the dispatch order. Row 0 of a picture is scheduled as the row below the previous picture's last row, with the two-step lag.
     - ``top`` test=pictures on top_pictures. The 288x160 picture joins the 320x160 one, so its row 0 rewrites the entries that the first picture's last row reads, two steps later, and its row 1 reads them back. Model tests ``test_rows_lag_and_lanes_hold_one_row``, ``test_worked_schedules`` (two 640x512 pictures) and ``test_top_cases_reach_the_picture_rules``.
   * - S5
     - The block order that the sources must reproduce is not defined, nor the CTU size, so a source and the dispatcher can choose differently at ramp-up, row ends and picture changes.
     - serious
     - Fixed. The CTU is 128x128 luma and the exact order is given as pseudocode in the specification, which the model and the dispatcher follow.
     - ``top`` test=workload (832x416, which keeps all four lanes busy, 448x160 and 32x32), test=pictures (288x160, 320x160 and 32x32, partial CTUs, a join and a deferral) and test=long_stalls (128x512, one CTU wide) compare the dispatcher's output order with the model's. test=workload also recomputes the order in the testbench and fails if the case differs. Model tests ``test_every_block_sent_once``, ``test_rows_lag_and_lanes_hold_one_row``, ``test_worked_schedules`` and ``test_at_most_two_pictures_per_step`` over six picture sequences.
   * - S6
     - An asynchronous reset assertion reaches synchronous-reset flops through logic, so a running domain can capture mixed settings or a false command.
     - serious
     - Fixed. Both edges of each reset pass a two-flop synchronizer without asynchronous clear (``rtl/cclm_reset_sync.sv``), and the minimum lengths include it.
     - core domain: ``top`` test=core_reset and test=both_resets, and ``lane`` test=reset and test=reset_out. AXI domain: ``top`` test=axi_reset (eight AXI resets alone at points of a transfer, in both ``aclk`` phases) and test=both_resets (from a random initial state, then both resets together and overlapping in either order). The crossings check of sign-off has not been run.
   * - F1
     - The result's error bit was to be set when no clean model remains, which never happens, because CCLM-left reads only the lane's own store.
     - minor
     - Fixed. The error bit is set when poison disqualified at least one model.
     - ``top`` test=long_stalls on top_narrow and ``lane`` test=poison, result words against the model
   * - F2
     - Under a long output stall a lane can fit a ``top_from_line`` block before the lane above has written the line (a picture one CTU wide, the writer's transform stalled after the right column of block 10), so the fit uses stale entries.
     - serious
     - Fixed. A lane sends a block's result only after its above-line writes, and the dispatcher holds a ``top_from_line`` block until the results of the steps it reads from have left.
     - every ``lane`` run fails on a result sent before its block's 16 writes are performed or with an above-line credit out. ``top`` test=long_stalls on top_narrow, a picture one CTU wide, holds the outputs for 200 to 1,200 cycles at a time while blocks 9 to 11 of each CTU row leave, so the writers of the line in each CTU row are held back while the dispatcher has the next row's ``top_from_line`` blocks to send. Every output of the picture and the above-line counters are checked, and an order error fails the run.
   * - F3
     - Three pictures can be in the schedule at once (1024x512, 384x256 and 128x128), but the picture queue has two entries, so the third START is refused and dispatch stops.
     - serious
     - Fixed. Row 0 of a picture starts after the last step of the picture two before it.
     - ``top`` test=workload on top_workload, whose third picture starts in the step after the first picture's last step (13, where the row lag and lane 0 give 12), while the second picture (448x160) runs until step 13 with two blocks in that step. The testbench writes a third START only once STATUS shows a free queue entry, here and in test=pictures, and fails on a refused START. A copy of the dispatcher without the rule tries the third picture in step 12, where the source offers a block of the first picture, so it defers the third picture behind the whole second one, to step 14. That copy fails test=workload at block 407 of 409 and passes the other six top runs (run bench-02). Model tests ``test_at_most_two_pictures_per_step`` and ``test_top_cases_reach_the_picture_rules``, which both fail on a model without the rule.
   * - F4
     - Whether a next picture exists is not known where its first row would join, so the last picture would wait for ever, or the order would depend on when START arrives.
     - serious
     - Fixed. ``first`` on the first beat of the next block decides at the join, taken from whichever input shows that beat first, and a picture without it is deferred until the previous one ends.
     - ``top`` test=workload (the second picture joins the first) and test=pictures (the second joins, the third is deferred behind a block of the second, with chroma holding that block until its luma is taken, so that luma decides) on their cases, outputs against the model. test=held_luma on top_hold (one picture) and top_join (a joined picture whose row 1 starts right after the first picture's last block), where luma holds the block at each join place until its chroma is taken. A copy of the dispatcher whose tentative row always joins fails test=pictures at block 94 (run bench-02). Model tests ``test_deferred_picture_follows_the_whole_previous_one`` and ``test_top_cases_reach_the_picture_rules``.
   * - F5
     - The plan counts the spine as four cycles, but its path has five registers (input register, dispatcher, two stations, lane port register).
     - minor
     - Fixed. Lanes 1 and 3 take five cycles and lanes 0 and 2 four, in each direction, within the limit of five. Equalizing them would cost about 690 flops and is not done.
     - latency assertions of the top RTL, active in every ``top`` run. No register-stage count on the netlist is committed yet.
   * - F6
     - The lane synthesized to about 131,000 cells (18,200 um2) against 26,000 planned and a limit of 78,000. The transform took about 94,700, because four passes at four samples per cycle need about 230 adders in every cycle plus the corner turns, and each of its 9,300 flops carried a load enable. The top's own logic is about 33,900 cells against 12,000, of which the collector's output queues take about 7,840 flops.
     - serious
     - open. The transform was reworked (gated clocks in place of load enables, proven widths, engines without per-beat selects, a dequantizer of five rows), which brought the lane to 106,631 cells, still 37% over the limit. Its arithmetic floor is about 25,000 cells for the transform and 62,000 for the lane.
     - flow synthesis cell count, runs/lane-size and lane-width
   * - F9
     - On the trial lane of 280 x 140 um, which keeps the planned height and widens the lane for its cell area, the top comes out 606 x 322 um, ratio 0.531 against the required 1.7:1, and setup misses by about 2 ns across the wide band.
     - serious
     - Fixed. The lane stands tall with its ports on the spine edge, 156.4 x 284 um on the trial netlist and 135.54 x 248.67 um at its freeze outline (run lane-09), which gives a top of 317.1 x 539.3 um at 1.70:1 with the same two lanes a side. The lane's memory column moves to its south-west corner, and the transform takes the northern rows between the transpose buffers.
     - top floorplan check on run top-03 (outline, channels, pin order), runs lane-05 and top-03
   * - F10
     - The four-state simulation of the placed netlists finds the stream outputs' ``first`` and ``last`` unknown after both resets at both levels, because they come from data registers without reset, and the control outputs must be known after a reset.
     - minor
     - Fixed. The flags are reset and loaded only with a beat, in the lane's port registers (147475f) and the top's ``cclm_io_regs`` (ffbaf4c).
     - ``make four-state`` at both levels on the synthesized netlists, and the check of both testbenches on a flag without its valid
   * - F11
     - Chains 0 to 3 end at ``u_lane3`` in the north-east, so ``scan_out[0]`` to ``[3]`` cross the whole top to the south edge, and at the 360 ps output budget of functional mode they miss by up to 80 ps after placement. The lockup latches also put the next lane's ``scan_in`` 640 to 685 ps outside it, against the lane's trial budget of 318 ps.
     - minor
     - Fixed for the scan outputs (ced6ddb). Each of chains 0 to 3 ends at a plain register without reset in the south band, which the flow does not swap and moves beside its ``scan_out`` pin after global placement, so the wire from ``u_lane3`` is a full-cycle path into the register. On the detailed placement those four paths have 112.8 to 217.4 ps of setup slack at SS and the registers' paths to the pins 433.3 ps, with ideal clocks on the placed lane's views. The scan ports have budgets of their own in both modes, and flat timing holds a lane's ``scan_out`` to the closing edge of the latch behind it, so that the next lane's ``scan_in`` carries the time that the latch borrows (integration notes, scan port budgets). Against run flat-02, three kinds of scan path still miss in functional mode. The links into ``u_lane2``, whose latches are clocked 144 ps after its registers, and the paths from ``u_lane3`` to the end registers are for the top to change, and ``scan_in[0]`` and ``[1]``, which have no port buffer yet, for the lane's ECO.
     - scan item of the top floorplan check (each chain ends at its register in the band, within 20 um of its pin), which fails on a placed top without end registers. ``make scan-sim`` on the top placed at ced6ddb (16,161 and 16,165 shift cycles on chains 0 to 3). Flat timing of the scan ports against their budgets (run flat-02 for the figures).
   * - F12
     - Synthesis merges the spine's four lane reset registers into one, which then drives all four lanes, and the north lanes' ``rst_n`` misses its budget by about 50 ps in flat timing.
     - minor
     - Fixed (fdb44a3). Each lane's reset register is a process of its own with ``keep``, because Yosys merges equal registers and does not honour ``keep`` on a register's declaration. Placement puts each register within 40 um of its lane's ``rst_n`` pin, with 328.2 to 375.6 ps of setup slack at SS on the placed lane's views.
     - flow synthesis of the top at ced6ddb, whose netlist holds four ``lane_rst_n`` flops, each driving one lane's ``rst_n`` through an inverter. Flat timing has not been run again.
   * - F7
     - The plan's shared outbound bus below the merge station needs a queue above the merge point, but the collector's queues stand at the south edge.
     - minor
     - Fixed. Each lane has its own outbound bus through the stations. About 245 more wires cross the above-line memory, about 750 of the 1,676 tracks there.
     - routing of the top, not run yet
   * - F8
     - ``cclm_downsample`` as Yosys reads it behaves differently from Verilator's reading. With Yosys' reading the lane testbench fails at coefficient beat 65 of block 1.
     - serious
     - Fixed. A variable-base part-select write in ``cclm_downsample`` was read differently by the two tools, and the write now goes to fixed slices.
     - the testbench run of the sign-off mutant check on the RTL as Yosys reads it
   * - F13
     - The top misses setup at SS by 191.2 ps after detailed placement (run top-07) and by 313.3 ps at sign-off on the routed top, over 989 endpoints (run top-15). The worst path runs from the request queue of ``u_lane3`` at the north end of the spine to the memory's write enable register, with more paths into its other input registers, because the arbiter took the empty flags of all four queues, popped the granted queue and passed its head through the SECDED encoder to the memory's input registers in one cycle. The queues are placed beside their lanes at both ends of the memory, so the path crossed the memory on its way to the arbiter or back.
     - serious
     - Fixed in the RTL. Each lane has a stage register that takes its queue's head, with the SECDED code, when the stage is empty or granted, and the lane's credit returns then. The arbiter chooses a cycle ahead from the stages' next state and registers a one-hot grant, so only registers feed the multiplexer into the memory's input registers. A read is answered one cycle later, credits return as before, and a lane alone is still served in every cycle. On the routed lane's views, detailed placement of the top gives setup WNS -17.4 ps and TNS -107.7 ps at SS over 12 endpoints, against -368.8 ps and -5,446.2 ps over 48 with the RTL before the change, and no endpoint of the above-line unit misses (worst slack 33.7 ps, into the grant register). The remaining misses are the dispatcher's PICTURES and BLOCKS counters and the reconstruction output registers. The unit grows from 1,593 to 1,951 cells, most of them the SECDED encoder of each stage.
     - every ``top`` run, with the above-line traffic of all four lanes in test=workload (pair figure 602.7, as before), the planted faults of test=long_stalls and resets in mid-traffic in test=core_reset, and an assertion in the RTL that a grant always names a full stage. Timing: detailed placement of the top as above, ideal clocks on placement parasitics. The routed top's sign-off timing has not been run with the change.
   * - F14
     - The lane's detailed route leaves about 1,000 violations along each of two memory edges after its second iteration (run lane-15, 4,939 in all). Transpose B lay on the north edge turned by 90 degrees and the neighbour memory on the south edge turned by 270 degrees, so the M4 pins of each lay in one row along a horizontal edge, while M4 runs horizontally. One M4 track at most can pass through such a row, and the router reported that none passes through the centre of any of the 208 signal pins of exactly those two memories (DRT-0419).
     - serious
     - Fixed in the floorplan. Both memories stand upright with their pins facing east, like the other five: transpose B on the north edge at mid-width, the neighbour memory on the south edge east of the memory column with 16 um of rows between them, so that the Cb memory's lower pins face rows. The separate power grid of turned memories and the extra M6 pair over the neighbour memory are removed.
     - floorplan check of the lane (orientations), run lane-16
   * - F15
     - Once the top's clock tree is built (run top-17), the path from the ``result_out_ready`` port to the dispatcher's BLOCKS and PICTURES counters misses setup at SS by 92 ps. The sent flags are the result port's own handshake, the port's 360 ps budget counts from the clock's late mean arrival, and the 32-bit increment behind them is 16 gates deep.
     - minor
     - Fixed in the RTL (6e1ab4e). The two sent flags and the clear are registered before the counters, which therefore follow the port one cycle later, with the same clear-then-count order in the same cycle. Nothing else reads the registered flags.
     - every ``top`` run, which reads BLOCKS during traffic against the result beats taken before and after the read, and BLOCKS and PICTURES at the end of each run (pair figure 602.7, as before). Timing: the tree stage of the rebuilt top, run top-18.
   * - F16
     - The top's global route overflows in the spine just below the above-line memory (run top-21: overflow 11,065 after 5 extra iterations and 9,938 after 20, 94% of it vertical, at y 160 to 200 um). The lane edges need 30 to 50 ps of hold delay at FF on about 2,000 paths, because the 5% derating falls on the lanes' insertion delay and on the top's tree beyond their common part. The tree stage's hold repair met them with delay cells, 686 of them in the window x 120 to 200 um, y 140 to 210 um, whose rows then held 80% cells against 65.6 to 69.9% in run top-18. On a 46 um spine the strips beside the memory were 8.8 um between the halos and held no rows, so those cells and every bus of the spine met in the rows below the memory.
     - serious
     - Fixed in the floorplan, to be confirmed by the global route of run top-23. The spine is 58 um wide, so the strips between the memory's halo and the lanes' halos hold rows of 14.8 um, above the tap rule's 14 um, about 4,600 um2 of rows in all. No row is kept across the channels' height, so the boundary between the south and north stations' clock regions stays off the rows, and the tree's leaves are cut at any gap of over 20 um on either axis, so that no leaf serves both strips. The top grows from 317.1 to 329.1 um wide and its ratio falls from 1.70 to 1.64. The channels between the lanes stay at 10.0 um, the stream pins stay centred under the spine, and the M9 grid gains a column of ``VSS`` bumps (104 of each rail). A hold budget on the lanes' outputs, which would keep the delay inside the lane, was not taken, because it would change the lane's budgets and views after the lane was routed.
     - floorplan check of the top (its strip rows item fails the 46 um floorplan of run top-21), run top-23 (global route of the top on the routed lane's views)
   * - F17
     - The lockup latches open on the falling edge of ``clk``. A stacked BUFx12 of the top's chains takes about 27 ps on a falling edge at SS against 22.5 ps on a rising one, and the latches hang below 21 to 26 of them, so in run top-23 the falling edge reached them 92 to 117 ps after the registers' mean rising arrival. The receiving lane's ``scan_in`` then misses setup in ``func``, by 68.4 ps at ``u_lane2`` on placement parasitics. The same chains, stacked at one point at the ``clk`` and ``aclk`` pins, put about 35 buffers that switch on every edge into the first rows, where VDD drops 4.57% against the top's 2.0% share.
     - serious
     - Fixed in the tree stage and signed off in run top-28, where the lanes' ``scan_in`` meet setup in ``func``. Each latch is hung after the tree on an ungated clock net within 80 um whose falling edge at SS, with the wire to the latch, arrives nearest the registers' mean rising arrival, two latches a net at most. Its closing edge comes 75 to 89 ps earlier, which the latch's input path meets. The stacked stages of the chains at the clock pins stand two rows apart. In run top-26, which chose at the drivers and put eight latches on one net, the latches opened 3 to 15 ps after the mean at SS and moved that net's registers by up to 10.6 ps, and hold at the chroma input's skid registers got worse (-8.1 ps after global routing, -1.1 ps in top-25), for a cause not traced.
     - tree stage and global route of run top-26 (setup -0.03 ps after the global-route repair, -38.0 ps in top-25, the worst now a ``scan_in`` fed from the top's pin), the tree stage of run top-27, and the sign-off of run top-28 (latches within 3 ps of the mean at SS, no ``scan_in`` among the setup misses). Spreading the chains took the drop to 4.11% in top-26 only; its cause was the grid (F18)
   * - F18
     - The core kept one row clear of the south edge. pdngen stops each M5 strap short of the M5 pins on that edge, and in the control pins' stretch the VDD straps began at y 1.023 um, so the first VDD rail (0.54 um) had no via from x 189 to 238 um and was fed from its ends 59 um apart. The trunk's first buffers and the chains at the ``clk`` and ``aclk`` pins stand there, and that rail dropped 4.57% (top-23) and 4.11% (top-26) on VDD against the top's 2.0% share.
     - serious
     - Fixed in the floorplan (010115d): the core keeps three rows clear of the south edge, so its first rails, VSS at 0.81 um and VDD at 1.08 um, have a via at every strap. doc/top_floorplan.rst gives the reason.
     - run top-28: both first rails have an M2 to M5 via at every strap from x 184 to 249 um on its floorplan, and its cells at the clock pins drop 0.55% at sign-off (with the lanes' power counted); the top's worst node is now at ``u_lane1``'s pins, 2.13%
