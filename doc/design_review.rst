Sefton-CCLM design review
=========================

The plan of the design was reviewed against the project's requirements before design work, by working concrete cases through it. Rows R1 to R13 are the faults of the first review and S1 to S6 the cases of a second review. Rows F1 to F5 were found while the specification was written. Each row gives the failing case, its severity, the fix now in the specification or the reason for none, and the test or run that covers it. Tests are named by bench and run, ``lane`` for ``tb/cclm_lane_tb.sv`` and ``top`` for ``tb/sefton_cclm_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - The transpose buffers move four coefficients per cycle, so Cb and Cr take 256 cycles through the transform. With fit 13 and scoring 384 a straight sequence ends at 653 cycles or later, over the 640 target.
     - serious
     - The final inverse pass emits first the rows that the next block's template can pick, and the next fit starts on them. The loop is derived with every latency at 634 cycles (planned).
     - ``lane`` and ``top`` test=workload, ``FIGURE pair_cycles`` at most 640
   * - R2
     - An 80-bit chroma beat of one component is two 64-bit words for one write port, so back-to-back blocks leave 16 beats unwritten after 32 cycles.
     - serious
     - A chroma beat holds four Cb and four Cr samples at the same positions, one word for each memory.
     - ``lane`` test=workload with chroma at full rate, against the model
   * - R3
     - The downsampler's left tap needs luma at x = -1, which arrived with an earlier block and was stored nowhere.
     - serious
     - The neighbour memory keeps the luma column left of each block row (128 entries) and only the template positions that a selection can pick.
     - ``lane`` test=workload, blocks with a left neighbour inside a CTU and across the CTU edge, and ``top`` test=edges
   * - R4
     - Outbound had credits only toward the dispatcher. Holding ``coeff_out_ready`` low for 64 cycles leaves 30 beats with nowhere to go.
     - serious
     - The collector grants each lane credits for an eight-entry queue per stream, and a lane without credit stalls its transform.
     - ``top`` test=stalls and test=long_stalls on every output, no loss or reordering
   * - R5
     - The kit's memory models OR new data into old and have one address port, unlike the Liberty and LEF of the register files.
     - minor
     - The project has its own models with the Liberty pin names and overwrite behaviour.
     - macro pin check of sign-off, and the benches on the netlists
   * - R6
     - A one-cycle core strobe is missed by the ``aclk`` register in one phase, and a one-period ``aclk`` command is seen twice by the core. Static timing passes both.
     - serious
     - Commands cross as toggles, and events are counted in the core and read as stable totals.
     - ``top`` test=axi_phases, every command and event in both ``aclk`` phases and back to back
   * - R7
     - A core reset alone in mid-block loses stream framing for every later picture, and AXI accepts a START while the core is in reset.
     - serious
     - ``first`` marks a picture's first beat on every stream, inputs discard beats until ``first`` after a core reset, and AXI holds off core-side registers during a core reset.
     - ``top`` test=core_reset, reset at every beat position of a block, START during the reset, an access in the first cycle after it
   * - R8
     - With one set of shadow settings, the last blocks of one picture are quantized with the next picture's QP, or the reverse.
     - serious
     - Blocks carry their picture's tag and QP, and each lane loads its own settings with its first block of a picture.
     - ``top`` test=pictures, back-to-back pictures with different QP and sizes
   * - R9
     - An uncorrectable above-line error is used as read, so a wrong fit reaches the bitstream and spreads down the picture.
     - serious
     - Poisoned samples give their models the maximum cost, and the first failing address is recorded.
     - ``top`` test=ecc, single and double errors planted through the memory model, and ``lane`` test=ecc
   * - R10
     - Bumps on a 50 um grid alternating the rails carry 9.4 mA each. Scaled from an ASAP7 case, the top's drop is about 2.1% with pad feeds and 4.4% with point feeds, against a 1.5% share.
     - serious
     - Each rail has its own 40 um bump grid fed as pad footprints, and the 3% is shared as 1.0% in the lane and 2.0% in the top.
     - ``signoff`` IR drop at both levels and the project's script that adds the two drops
   * - R11
     - At 54% on the freeze netlist, scan, the tree and repair would read 57 to 63% on the routed lane.
     - minor
     - Utilization is measured on the routed lane, and the outline is sized at freeze with the growth that the first full pass measured.
     - floorplan check on the routed lane
   * - R12
     - With both transposes on the north edge, 12 um of rows remain at the spine edge, under the 14 um tap rule.
     - minor
     - Transpose A stands upright beside the memory column and transpose B lies alone on the north edge, leaving 31.6 um of rows.
     - floorplan check and the tap rule of ``signoff run --early``
   * - R13
     - At ``SCORE_WIDTH`` = 8 one 64-bit word gives at most six samples of a component, so eight per cycle cannot be read.
     - minor
     - Width 8 scores Cb and Cr side by side at four samples each, sharing the luma read.
     - cell count of the first synthesis and ``pair_cycles`` recorded for the chosen width in runs/
   * - S1
     - Above-line luma with the two-row filter at a CTU row boundary. With the CTU's last two luma rows at 100 and 200 the line stores 150 where a decoder uses 200, so every CTU row after the first drifts from the decoder.
     - serious
     - The writer stores the 1-2-1 filter of its last luma row, with its own left tap. The model follows the same rule.
     - ``top`` test=pictures and test=workload on multi-row pictures, with the model checking each line value against the picture
   * - S2
     - After a core reset the two input sources resume on different pictures (luma at picture 6, chroma at picture 5), and every beat count and flag still looks right.
     - serious
     - None in the core, which cannot see it. Both sources must share ``rst_n`` and restart at the first beat of the same picture, a rule of the interface specification.
     - ``top`` test=core_reset with the two streams at different positions when the reset comes
   * - S3
     - A reset of one domain alone makes a false command through a toggle, after an odd number of commands.
     - serious
     - While either reset is active and for two ``clk`` cycles after, the core's copy follows the live toggle and detection is suppressed.
     - ``top`` test=axi_reset, test=core_reset and test=both_resets, after odd and even numbers of commands
   * - S4
     - The next picture's first row overwrites above-line entries that the current picture's last row still needs (640x512 pictures, lane 0 starts the next picture in step 5 and row 3 reads in step 6).
     - serious
     - Row 0 of a picture is scheduled as the row below the previous picture's last row, with the two-step lag.
     - ``top`` test=pictures, back-to-back 640x512 pictures, ORDER_ERRORS stays 0
   * - S5
     - The block order that the sources must reproduce is not defined, nor the CTU size, so a source and the dispatcher can choose differently at ramp-up, row ends and picture changes.
     - serious
     - The CTU is 128x128 luma and the exact order is given as pseudocode, used by the dispatcher, the sources and the model.
     - ``top`` test=pictures and test=edges (one-CTU-wide and partial-CTU pictures)
   * - S6
     - An asynchronous reset assertion reaches synchronous-reset flops through logic, so a running domain can capture mixed settings or a false command.
     - serious
     - Both edges of each reset pass a two-flop synchronizer without asynchronous clear, and the minimum lengths include it.
     - ``top`` test=both_resets from a random state with edges in every ``aclk`` phase, and the clock-domain check of sign-off
   * - F1
     - The result's error bit was to be set when no clean model remains, which never happens, because CCLM-left reads only the lane's own store.
     - minor
     - The error bit is set when poison disqualified at least one model.
     - ``top`` test=ecc and ``lane`` test=ecc
   * - F2
     - Under a long output stall a lane can fit a ``top_from_line`` block before the lane above has written the line (a picture one CTU wide, the writer's transform stalled after the right column of block 10), so the fit uses stale entries.
     - serious
     - A lane sends a block's result only after its above-line writes, and the dispatcher holds a ``top_from_line`` block until the results of the steps it reads from have left.
     - ``top`` test=long_stalls on multi-row pictures one and two CTUs wide, ORDER_ERRORS stays 0
   * - F3
     - Three pictures can be in the schedule at once (1024x512, 384x256 and 128x128), but the picture queue has two entries, so the third START is refused and dispatch stops.
     - serious
     - Row 0 of a picture starts after the last step of the picture two before it.
     - ``top`` test=pictures with that sequence
   * - F4
     - Whether a next picture exists is not known where its first row would join, so the last picture would wait for ever, or the order would depend on when START arrives.
     - serious
     - ``first`` on the next luma block decides at the join, and a picture without it is deferred until the previous one ends.
     - ``top`` test=pictures with joined and deferred pictures
   * - F5
     - The plan counts the spine as four cycles, but its path has five registers (input register, dispatcher, two stations, lane port register).
     - minor
     - Counted as five cycles, at the limit, with every lane at the same latency.
     - register-stage count on the netlist and the latency assertions in the RTL
