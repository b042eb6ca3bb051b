lane-size: the transform's cell count
=====================================

The lane synthesized to 131,375 cells in lane-04, of which the transform took 94,665, against the
specification's limit of 78,000 for the lane. This record follows the transform unit by unit through five
reductions and two timing fixes. Each was checked with the transform's own testbench, the lane testbench and a
synthesis of the changed units. The lane now synthesizes to 106,631 cells with the transform at
69,562, which is still 28,631 over the limit.

Method
------

Each attempt was counted by a synthesis of ``cclm_transform`` alone, or of one unit with its parameters, run
through the flow's own synthesis script with the lane's settings (slang, hierarchical, ASAP7 LVT, RVT and SLVT
at the slow corner, the Makefile's DONT_USE list, ABC at 909 ps). The transform alone takes about 8 minutes and
one engine about 2. Its count of the starting RTL was 94,664 cells against 94,665 in the flow's hierarchical
figure, and at df29045 69,380 against 70,021, so the quick count tracks the flow within about 1%. Unchanged modules
vary between runs by up to 5% (the forward vertical engine gave 11,791 and 12,369 for the same RTL), so
differences of a few hundred cells in one unit are not significant.

The worst setup path of each netlist was read with OpenSTA at the slow corner with ideal clocks, 25 ps of
uncertainty, 5% late derate and 318 ps on the ports of the unit.

Where the cells were
--------------------

About 9,300 of the transform's cells were flops, and almost every one of them had a load enable, since every
stage of the transform stops with ``enable_in``, ``enable_mid`` or ``enable_out``. In ASAP7 such a flop maps to
a flop, an enable multiplexer and a share of the buffer tree of its enable.

.. list-table:: Starting point, flow hierarchical figures of lane-04
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - ``cclm_idct16`` horizontal
     - 18,274
     - 1,470
   * - ``cclm_idct16`` vertical
     - 18,042
     - 1,509
   * - ``cclm_dct16`` vertical
     - 15,986
     - 1,474
   * - ``cclm_dct16`` horizontal
     - 11,790
     - 1,104
   * - ``cclm_quant``
     - 8,648
     - 440
   * - ``cclm_dequant``
     - 5,810
     - 396
   * - ``cclm_corner_turn``, each
     - 5,996
     - 1,036
   * - ``cclm_transform`` own logic
     - 2,486
     -
   * - ``cclm_fifo``, coefficients and inverse residuals
     - 653 and 720
     - 134 and 148

The inverse engines were larger than the forward ones because each of their 24 terms was selected for the beat
from four products before its register. A synthesis of the horizontal inverse engine with that select removed
gave 10,092 cells against 14,160, so the select took about 4,000 cells in each engine.

Attempts
--------

1. Gated clocks (dcb4dee). Every wide register of the transform is clocked through ``cclm_clock_gate`` with its
   load condition, in place of the enable multiplexer: each stage of the four engines, the quantizer and the
   dequantizer, each 16-bit value of the corner turns (64 gates each, since a value is written by a row or by
   a column), the serial and tag registers, and both output queues through the queue's own gated option.
   This removed about 18,100 cells, the largest step.

2. Widths (6bb3596). A row of ``T`` adds up to 1,024 in magnitude at most, so a forward sum with its rounding
   offset fits in ``IN_W + 10`` bits for any input of ``IN_W`` bits. The vertical output is then 16 bits, and
   the quantizer's clip never acted. A 16-bit coefficient times the largest scale gives a level of at most
   26,214, so the level saturation was never reached either. The quantizer's product needs 30 bits, the
   dequantizer's 23, and in the inverse a column of ``T`` adds up to 1,020, its odd part to 461 and its even
   parts to 247 at most, which sets the inverse terms to 23 bits and the even accumulators to 24. Every bound
   holds for every value of the port, so no assertion is needed. About 1,000 cells.

3. Inverse engine without a select for each beat (4078ac1). The odd and eo parts of the inverse use the same
   symmetric matrices as the forward engine, so the forward engine's scheme applies: the accumulators pass to
   the neighbour slot after each phase and keep one constant per slot. An exhaustive search over the orders
   in which the coefficients can be taken found two odd orders and four eo orders that allow it and need no
   more than two cycles after beat 3. The phases run as beats 2 and 3 arrive and in the two cycles after,
   with beats 0 and 1 and three late values held. About 3,200 cells for the two engines, at two cycles more
   of latency in each inverse pass.

4. Forward engine without its vector hold (e3018dd). Phase 0 runs as beat 3 arrives, and each sample is read
   from its beat's register until the next vector can overwrite it, so only six samples are held instead of
   sixteen. About 1,800 cells for the two engines and one cycle less in each forward pass.

5. Dequantizer rows (df29045). The six scales are sums of at most four powers of two, so each lane reduces five
   rows instead of eight. About 700 cells. The commit message gives its worst slack as 58 ps, and the run gave
   63 ps.

6. Residual register (f701a74). The lane's synthesis after attempt 4 put the forward horizontal engine's
   butterflies at 33 ps of slack, on a path from the scorer's queue read select through ``res_data`` into
   phase 0::

      Startpoint: u_score/fifo_read[0]$_SDFFE_PN0P_
      Endpoint: u_transform/u_horizontal/even_sum[11]$_DFF_P_
        392.14 v u_score/_20984_/Y (BUFx2_ASAP7_75t_R)
        835.59   data arrival time
        32.67    slack (MET)

   Hierarchical synthesis maps each module as if its inputs arrived at the clock edge, so ABC made these adders
   ripple-carry chains. The transform now registers the residuals on entry, which gives back the cycle that
   attempt 4 saved in the horizontal pass.

7. Inverse multiples (7be8253). The lane's synthesis after attempt 6 gave the inverse vertical engine's eo product 0.1 ps of
   slack, through the operand select and two adders in series (27 cells deep). The eo and ee multiples are now
   sums of shifted copies, so a carry-save tree and one adder follow the select. The transform alone then
   gave that path 60 ps and its worst path 43 ps, in the inverse output stage, which was not changed. The
   transform counted 68,539 cells with attempts 6 and 7.

.. list-table:: Quick synthesis of the transform alone, cells
   :header-rows: 1

   * - unit
     - start
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6 and 7
   * - ``cclm_idct16`` horizontal
     - 18,282
     - 13,690
     - 13,916
     - 12,703
     - 12,653
     - 12,653
     - 12,253
   * - ``cclm_idct16`` vertical
     - 18,117
     - 14,048
     - 14,478
     - 12,500
     - 12,425
     - 12,425
     - 12,537
   * - ``cclm_dct16`` vertical
     - 16,032
     - 13,436
     - 12,369
     - 12,332
     - 11,225
     - 11,367
     - 10,970
   * - ``cclm_dct16`` horizontal
     - 11,583
     - 9,406
     - 9,304
     - 9,304
     - 8,591
     - 8,591
     - 8,261
   * - ``cclm_quant``
     - 8,754
     - 8,481
     - 8,067
     - 8,067
     - 7,877
     - 7,877
     - 7,944
   * - ``cclm_dequant``
     - 5,861
     - 4,965
     - 4,861
     - 4,872
     - 4,703
     - 3,994
     - 3,950
   * - ``cclm_corner_turn`` A and B
     - 11,990
     - 9,498
     - 9,569
     - 9,569
     - 9,524
     - 9,524
     - 9,502
   * - ``cclm_fifo``, both
     - 1,373
     - 510
     - 510
     - 510
     - 510
     - 510
     - 510
   * - ``cclm_transform`` own logic
     - 2,406
     - 2,078
     - 2,012
     - 2,046
     - 2,025
     - 2,006
     - 2,178
   * - transform, with clock gates and wrappers
     - 94,664
     - 76,535
     - 75,509
     - 72,334
     - 69,966
     - 69,380
     - 68,539
   * - worst setup slack (ps)
     - 103
     - 76
     - 106
     - 85
     - 63
     - 63
     - 43

.. list-table:: Latency and rate, transform testbench and lane testbench (cycles)
   :header-rows: 1

   * - interval
     - start
     - final
   * - first residual beat to first coefficient beat
     - 86
     - 85
   * - first residual beat to first inverse residual beat of Cb
     - 162
     - 165
   * - first residual beat of Cr to its first inverse residual beat, right column first
     - 168
     - 171
   * - the same, row 15 first
     - 169
     - 172
   * - one pair, sustained back to back
     - 141.7
     - 141.7
   * - lane ``FIGURE pair_cycles``
     - 597.1
     - 599.8

The lane's pair time after each attempt was 597.1, 597.1, 597.1, 600.7, 598.9, 598.9, 599.8 and 599.8
cycles, and the top testbench gives 600.0 cycles for its worst lane.

What did not help
-----------------

* Copies of the phase and quad decode registers, one for each operand group, to cut the fanout ahead of the
  products and the output adders. Yosys merges identical flops, so the netlist kept one copy, and the copies
  were taken out again (02a39a7).
* Adding the two even butterflies of phase 0 as one four-operand sum, to shorten the path from a late input.
  Yosys turned it into a Kogge-Stone adder, and the path got longer (-52 ps with the input at 400 ps).
* Corner turns that shift their values toward a fixed read position instead of reading through a 28-way
  select. Writing the next group then needs a four-way select on every value, which costs as much as the read
  select saves. No version was synthesized.
* Folding the quantizer's rounding offset into its carry-save rows would narrow the shifter and the stage-2
  register, for an estimated 300 cells. Not done.
* The carry-save reduction is written once in the quantizer and once in the dequantizer. One common module would
  not change the count, and it was left as it is.

A flow setting, outside this work: without the Kogge-Stone map that the flow passes to Yosys
(``SYNTH_OPERATIONS_ARGS`` set), the transform of attempt 2 synthesized to 72,467 cells instead of 75,509, and
the forward vertical engine alone to 10,957 instead of 12,893 at 156 ps of slack.

Outcome
-------

.. list-table:: Flow synthesis of the lane (``make synth``), hierarchical figures
   :header-rows: 1

   * - unit
     - lane-04
     - now
   * - transform
     - 94,665
     - 69,562
   * - rest of the lane
     - 36,710
     - 37,069
   * - lane
     - 131,375
     - 106,631
   * - lane area (um2)
     - 18,224
     - 15,860

The lane is 28,631 cells over the limit of 78,000, or 37% over. The rest of the lane moved from 36,710 to
37,069 cells with other changes of the same period and the variation of ABC. The worst setup path of the
lane's netlist at the slow corner, with ideal clocks, has 71 ps of slack and lies in the inverse vertical
engine's products. The transform still holds about the same number of flops (9,183 against 9,307), and
the rest of its cells are adders mapped as Kogge-Stone prefix trees, the multiplexers of the corner turns and
of the inverse output stage, and the buffers that ABC adds for speed.

The arithmetic floor at four samples per cycle in each pass is much lower. Each forward pass needs about 57
adders in every cycle (6 butterflies, 18 for the odd multiples of two samples, 9 for the eo and ee multiples,
24 for the accumulation), and each inverse pass about 59 (no input butterflies, 8 output adders), so the four
passes need about 230 adders of 14 to 26 bits, some 5,100 adder bits. At two cells a bit for a ripple-carry
adder that is about 10,000 cells. The least state is the accumulators, the samples waiting for their pair and
the output hold of each pass (about 960 flops each), the two corner turns (2,048) and the quantizer and
dequantizer stages (about 1,000), about 6,900 flops in all, or some 9,000 cells with their inverters. The
multipliers of the quantizer and dequantizer and the corner turns' read selects add about 6,000. The transform
cannot go much below about 25,000 cells at this rate, which with the rest of the lane at 37,069 would give
about 62,000. The limit is therefore not ruled out by the arithmetic, but the present mapping costs about
2.8 times that floor, and reaching it would take adders sized by the slack of each path and fewer pipeline
registers, which the 909 ps period limits.

Checks
------

All on the final RTL (7be8253).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - transform testbench, 101 blocks against the model
     - pass
   * - ``signoff run signoff/cclm_lane.toml --only bench``
     - pass, 11 of 11, ``pair_cycles`` 599.8
   * - ``signoff run signoff/sefton_cclm.toml --only bench``
     - pass, 11 of 11, ``pair_cycles`` 600.0
   * - ``signoff run signoff/cclm_lane.toml --only mutants``
     - pass, 30 of 30 and 17 of 20 in control logic

One survivor of the mutant check is in the transform: ``enable_out`` stuck at 1 on the tag register of the
transpose B reads (``read_b_tag``) is not caught. The top testbench's random start fired the forward engine's
phase assertion before any reset, which 26be1ef fixed.

Not run or not checked
----------------------

* The transform testbench was run with the command of ``make transform-bench`` but built under
  ``build/tx``, so that the build folder of the make target was not overwritten.
* Timing was read on synthesized netlists only, with ideal clocks and without wires. No placement, clock tree
  or routing of the changed lane was run, and hold was not checked.
* The gate-level runs, equivalence and coverage checks of the sign-off were not run.
* The figures of the specification (its transform latency table and its per-pair loop) and of the review table
  (row F6) still give the starting values.
