lane-16: every lane memory upright
==================================

In lane-15 the router left about 2,000 of its 4,939 open violations along the pin edges of the two memories that
the floorplan turned on their side, transpose B (R90, north edge) and the neighbour memory (R270, south edge). Their
M4 pins then lie in one row along a horizontal edge, while M4 runs horizontally, and the router warned for every
signal pin of exactly those two memories::

   [WARNING DRT-0419] No routing tracks pass through the center of Term u_transform/u_transpose_b/u_macro/wmask_in[9]
   ...   208 for u_neighbor/u_memory, 208 for u_transform/u_transpose_b, none for any other pin

71046dc stands both upright with their pins facing east, like the other five (review row F14): transpose B on the
north edge at mid-width, the neighbour memory on the south edge with 16 um of rows between it and the column, so
that the Cb memory's lower pins face rows. The grid of turned memories and the extra M6 pair over the neighbour
memory went with it. The placement passed the floorplan check and the gate.

The lane was built from the synthesis of lane-15 (the same sources, whose netlist was copied into the work area),
placed and taken through its tree stage at 8 threads, and routed at 12 threads from the start of the session, with
the top's own runs, a helper's timing sessions and a clean-clone run of CI sharing the machine.

Placement, tree and global route
--------------------------------

::

   PASS  utilization     51.1%            (placed, before the tree and repair)
   clock: slow corner, registers 429.2 to 463.2 ps, 90% within 435.7 to 455.9 ps, 358 buffers added
   scan: 16150 flops restitched along the trees of clk in chains 0 1 2 3 of 4037 4038 4037 4038, 8 buffers removed
   [INFO RSZ-0032] Inserted 3740 hold buffers.
   M2  50.35%   M3  55.92%   M4  24.38%   M5  24.02%   M6  1.67%
   [INFO GRT-0018] Total wirelength: 802412 um

The tree stage ended at -17.8 ps setup and +10.3 ps hold (15 ps margin) on placement parasitics, and inserted 3,740
hold buffers against lane-15's 4,464. The global route has no overflow. On its parasitics the lane stands at
-96.4 ps setup, into a clock gate enable of the first corner turn driven by an AND3x1 over a long wire (456 ps of
slew), and transpose B's write data (-56.1 ps), and -33.5 ps hold at FF inside the first corner turn.

.. image:: lane-16-groute.png
   :width: 40%

The picture is the globally routed lane, cells coloured by unit (``make image``). Transpose B now stands in the
middle of the north edge and the neighbour memory at the bottom, east of the column.

Detailed route
--------------

The router ran uncapped. No DRT-0419 warning was given for any pin.

.. list-table:: Router violations after each iteration
   :header-rows: 1

   * - iteration
     - lane-15 (turned memories, 14 threads)
     - lane-16 (upright memories, 12 threads)
   * - 0
     - 29,276 (41 min)
     - 27,005 (52 min)
   * - 1
     - 4,939 (66 min)
     - 3,026 (95 min)
   * - 2
     - capped before it
     - 1,661 (68 min)
   * - 3
     -
     - 39 (about 36 min)
   * - 4, 5
     -
     - 18, 18 (about 10 min each)

From the third iteration on, the router reroutes only around its open violations, and those were few enough that
an iteration took minutes. The peak memory was 40.2 GB at 12 threads.

At the end of the session the router was in iteration 6, the first of its stubborn-tile passes, with 18
open violations, and had reached 30% of it in 15 minutes. A run still going at a session's end is lost.

Second route, capped after iteration 4
--------------------------------------

The next session started the router again from the same global route, alone on the machine at 14 threads. It
repeated the first iteration exactly (27,005 violations in 56 minutes). An uncapped route would have gone on into
the stubborn-tile iterations at about 50 minutes each, past the end of the session, so it was stopped about
20 minutes into its second iteration and started once more with ``DETAILED_ROUTE_END_ITERATION = 4`` (375c1ea),
which runs iterations 0 to 4::

   [INFO DRT-0199]   Number of violations = 27005.
   [INFO DRT-0199]   Number of violations = 3026.
   [INFO DRT-0199]   Number of violations = 1661.
   [INFO DRT-0199]   Number of violations = 39.
   [INFO DRT-0199]   Number of violations = 18.
   Total wire length = 604161 um.
   Elapsed time: 3:54:19[h:]min:sec. ... Peak memory: 44387536KB.

.. list-table:: Router iterations of the capped route (14 threads, alone)
   :header-rows: 1

   * - iteration
     - violations
     - time
   * - 0
     - 27,005
     - 56 min
   * - 1
     - 3,026
     - 81 min
   * - 2
     - 1,661
     - 48 min
   * - 3
     - 39
     - 29 min
   * - 4
     - 18
     - 10 min

Every count equals the first route's, at 12 threads on a shared machine, and the iterations took 10 to 30% less
time. The 18 left are small and local: 5 metal spacings and 2 shorts on M3 against the VDD or VSS rail (in the
corner turns and the vertical engine of the transform), 4 end-of-line keep-outs and one end-of-line spacing on M2
between two nets of the downsampler, and 6 rechecks on one net at (89.0, 226.5) um. The route has 604,161 um of
wire, against 619,091 um in lane-15.

.. image:: lane-16-route.png
   :width: 40%

The picture is the routed lane with its cells by unit (``make image`` with ``IMAGE_DRC`` set to the router's
report). Each black square is one of the open violations: a few in the transform's rows near transpose B and
along the column, one in the downsampler.

Final stage and views
---------------------

The fill, the final report with its extraction (9 minutes) and the GDS merge followed. The database, GDS, SPEF and
netlist went to ``build/cclm_lane``, and the views were written from them one corner a run (``make
lane-abstract``). The own checks on the routed lane::

   PASS  utilization  54.1% (target 54%, 52 to 56% accepted)
   PASS  slvt  17.9% of 112674 cells (at most 32%)

The view sessions time the lane on its extracted parasitics against the constraints without the driving cell,
and report, before any ECO round:

.. list-table:: Worst slack on the routed lane (view sessions, extracted parasitics)
   :header-rows: 1

   * - corner
     - setup
     - hold
   * - SS
     - -74.1 ps
     - -8.2 ps
   * - TT
     - +77.2 ps
     - +3.2 ps
   * - FF
     - +115.3 ps
     - -10.1 ps

lane-15 stood at -88.4 ps setup and -4.7 ps hold at FF at sign-off. The slow view gives the lane's clock tree path
as 395.7 to 509.7 ps, against 427.2 to 557.9 ps in the views written from the global route and 385.5 to 459.5 ps in
lane-15's, so the top balanced to the global route's views (top-19 to top-21) stands about 40 ps late against this
lane.

Sign-off
--------

The full ``signoff run`` of the routed lane, before any ECO round, ran at 6 jobs beside the top's detailed route
(66 minutes) and recorded its figures in runs/signoff.csv::

   SIGNOFF FAIL cclm_lane (not signed off): 21 passed; failed: drc; open: size, routing, lvs, slack, clocks, electrical

The one failure is the pending row of the DRC deck, which now has nothing to fail: the deck found no marker in
the rules that it judges on the 73 of 364 windows it ran, and the row is removed. The rtl check passes all seven
items, as on lane-15.

.. list-table:: Sign-off of the routed lane, lane-15 against lane-16
   :header-rows: 1

   * - check
     - lane-15 (capped after iteration 1)
     - lane-16 (capped after iteration 4)
   * - setup at SS
     - -88.4 ps, 73 endpoints
     - -74.1 ps, 101 endpoints (transpose B's write data)
   * - hold at FF
     - -4.7 ps, 23 endpoints
     - -10.1 ps, 6 endpoints (first corner turn)
   * - slew over 320 ps at SS
     - 148 pins
     - 27 pins (444.5 ps at a clock gate enable)
   * - clock slew at TT over 60 ps
     - 9 pins, 75.2 ps
     - 8 pins, 81.8 ps (u_downsample)
   * - routing check
     - 4,327 markers
     - 13 markers
   * - LVS
     - 109 shorts
     - 1 short (VDD and two nets of the vertical engine)
   * - DRC deck
     - 35 markers in 3 rules
     - none
   * - wire length
     - 619,091 um
     - 604,161 um

The scan ports still meet logic with no buffer (scan_in[0] and [1], scan_out[0] to [3]). The short and the
routing markers are the router's own open violations after the capped iteration 4.

ECO round, not finished
-----------------------

The ECO script had never run through on a routed lane. Its first two attempts here stopped on faults of the script
(fixed in 0f2887e)::

   [ERROR RSZ-0089] Could not find a resistance value for any corner. Cannot evaluate max wire length for buffer.
   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The session read the database without the flow's wire RC, and called the router with options that it no longer
takes. With both fixed, the third attempt (10 threads) repaired the lane and reached the detailed route::

   eco: before, setup -74.1 ps, hold -10.1 ps
   eco: unbuffered ports {scan_in[0]} {scan_in[1]} {scan_out[0]} {scan_out[1]} {scan_out[2]} {scan_out[3]}
   eco: 8 memory clock drivers to BUFx24_ASAP7_75t_L
   [INFO RSZ-0051] Resized 47 instances: 10 up, 0 up match, 0 down, 37 VT
       final |  ...  |    0.088 |    -4227.0 |        0.0 |      0 | u_transform/u_vertical/even_sum\[17\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 534 hold buffers.
   eco: 3140 nets to route again

The slacks of the repair are estimates: the nets that it changes have no extracted parasitics and are timed
without wire (``EST-0027``), while the others keep the SPEF. The router took 5 minutes for the first 10% of its
first iteration, at 19 GB, slower than the route of the whole lane (2 minutes at 14 threads, 12 GB), and was
stopped to give the machine to the top's detailed route. A fourth attempt, with every clock leaf over 60 ps of
slew at SS upsized as well (881ab2b, 6 leaves beside the 8 memory leaves), repaired the same way (535 hold
buffers, 3,185 nets to route again) at 4 threads and was stopped in the router's pin access, because its
first iteration alone would have run past the end of the session. A fifth, at 8 threads once the top's route was
done, reached 20% of the router's first iteration::

   Completing 10% with 0 violations.    elapsed time = 00:07:06, memory = 18610.27 (MB).
   Completing 20% with 0 violations.    elapsed time = 00:13:54, memory = 31214.93 (MB).

That is about 3.5 times slower than the route of the whole lane and 1.5 times its memory (21.6 GB at 20% at 14
threads), so its peak would have passed the machine's 47 GB. It was stopped before it could take the other runs
down with it. Whether the router kept the wires of the unchanged nets, or routed every net again over them,
is not known. The ECO round of the lane must start a session, alone on the machine, with that question answered
first on a smaller case.

The scan shift simulation (four chains of 4,037 and 4,038 flops) and the four-state simulation after reset pass
on this routed netlist. Not done on this database: the ECO round and the views from its database.
