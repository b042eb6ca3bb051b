lane-05: the lane on a tall trial outline, through placement and the clock tree
=============================================================================

The wide trial lane of lane-04 (280 x 140 um) gives a top of 606 x 322 um, ratio 0.53, where the plan wants
a top near 1.7:1, taller than wide. This run placed the lane on a tall trial outline of 156.4 x 284 um with
its ports on the 284 um east edge, which gives a top of 358.8 x 610 um (1.70:1). The outline is derived in
``flow/cclm_lane/config.mk``.

The sources were copied at commit 1f275cd into ``build/lane_pd/rtl`` (``make lane-pin``) and passed to
every stage as ``VERILOG_FILES``, so the RTL work of the same session did not reach this pass. They are
unchanged since f8a0648, and synthesis gave the 131,375 cells of lane-04 again. The flow ran with 8 threads
pinned to 8 cores: synthesis 13 minutes, floorplan and placement 27, the clock tree and its repair 17.

Floorplan
---------

The luma and chroma memories stand in a column in the south-west corner with their pins facing east, and
the neighbour memory lies on the south edge beside it. The transform, two thirds of the cells, takes the
rows north of the column. Transpose A stands on the west edge at the middle of those rows and transpose B
lies on the north edge at mid-width, both with their pins toward the logic. No row is shorter than 14 um
and every macro has a 2 um halo.

.. image:: lane-05-place.png
   :width: 50%

The transform (light green) fills the north. The scorer (lilac) sits beside the luma and chroma memories,
the downsampler, fit and neighbour store (green, teal, pink) south of it, and the port registers (dark red)
at the east edge in the middle of the ports. The south-east corner stays empty, because the cells are placed
at the target density of 0.62 in a core sized for the routed utilization.

The floorplan check passed on the detailed placement (16 of 16). It hung on this placement at first, because
its chain walk took the first buffer on a scan flop's output net, which here led into functional logic and
back onto the same net. It now follows buffers only where no scan input is on the net. On a copy with
transpose A moved 20 um east and one scan input cut it failed as it must::

   FAIL  memory transpose_a MY at (20.43, 192.53)
   FAIL  halo            1642 cells
   FAIL  row halo        120 rows
   FAIL  scan chains     [1927, 4052, 4052, 4052]
   check_floorplan: 12 passed, 4 failed

Placement
---------

Detailed placement missed the target of a WNS within 45 ps by 6 ps::

   worst slack max -51.1
   tns max -911.3
   worst slack min -10.0

All 40 worst endpoints are in ``u_transform/u_inverse_vertical``, on the path that lane-04 also found, from
the quad select through a buffer tree of 45 loads to the accumulate::

   Startpoint: u_transform/u_inverse_vertical/quad_select[3]$_SDFFCE_PN0P_
   Endpoint: u_transform/u_inverse_vertical/sum[49]$_DFFE_PP_
     25   26.5   58.0   58.3  129.1 v u_transform/u_inverse_vertical/place17034/Y (BUFx5_ASAP7_75t_L)
     45   52.3   89.3   59.7  272.1 v u_transform/u_inverse_vertical/place15894/Y (BUFx6f_ASAP7_75t_L)
     25   29.5   94.9  105.6  377.7 v u_transform/u_inverse_vertical/place15893/Y (BUFx3_ASAP7_75t_L)
      1    0.7   15.7   19.1  906.5 ^ u_transform/u_inverse_vertical/_19709_/Y (AO21x2_ASAP7_75t_SL)
                             -51.1   slack (VIOLATED)

The select spends 378 ps of the period before the first adder. On the tall outline the inverse vertical
engine is spread over more of the transform's rows than on the wide one, and its select net grows longer.
The fix belongs to the RTL (a copy of the select for each accumulator group), so the pass went on and left
the path to the timing repair after the tree.

Clock tree
----------

The tree is built of ``BUFx12_ASAP7_75t_L`` with clock wires estimated on M5, the 14 memory clock pins taken
off the net before the tree and hung on the nearest ungated leaf buffers after it. The repair after the tree
ran on the SDC read again with the tree built, at both corners, with a hold margin of 15 ps and ``scan_en``
left free. It closed setup (351 endpoints) and inserted 9,589 hold buffers for 6,191 endpoints, most of them
scan inputs.

.. list-table::
   :header-rows: 1

   * - figure (placement parasitics)
     - detailed placement
     - after the tree and repair
   * - setup WNS at SS
     - -51.1 ps (ideal clocks)
     - -1.2 ps (propagated)
   * - setup TNS at SS
     - -911 ps
     - -2.2 ps
   * - hold WNS at FF
     - -10.0 ps
     - +14.7 ps
   * - standard cells (taps apart)
     - 126,218
     - 139,004
   * - cell area (taps apart)
     - 17,296 um2
     - 18,534 um2
   * - utilization (cells, taps, macros)
     - 43.6%
     - 46.4%
   * - SLVT share
     - 19.8%
     - 18.6%
   * - clock latency at SS, worst setup endpoint
     - ideal
     - 341 ps

Note that the placed cell area is 17,296 um2 and not the 19,200 um2 that the outline was derived from.
The figure of lane-04 counted the macros and taps as well. The outline is therefore about 9% larger than
54% needs, and the routed lane will read below the plan's 54%. It is kept for this pass, since the outline is
fixed only at RTL freeze.

Not checked by this run: routing, extraction and sign-off, which follow in the next record.
