lane-23: the lane rebuilt from the committed files, and where its memories' clocks arrive
=========================================================================================

The build area, with lane-22's and top-30's databases, did not survive onto this machine, so the lane was built
again from 609bbc7: synthesis, floorplan and placement at 8 threads (32 minutes), tree stage at 8 threads
(20 minutes), global route at 8 threads (21 minutes), then detailed route at 14 threads. The lane's sources are
those of lane-21 and lane-22, and synthesis gave the same 108,061 cells. The placement stage is the first full one
with d6bed5d, which cuts the setup of ``scan_en`` in its repair.

Placement, tree stage and global route
--------------------------------------

::

   [INFO GPL-1013] Total timing-driven delta area: 322.11 (+1.99%)
   clock: round 0, 638 groups, target 422.5 ps slow and 250.8 ps fast (u_transform/u_turn_b/...u_icg), 250 buffers ahead of 180 nodes
   clock: slow corner, registers 402.0 to 436.9 ps, 90% within 409.7 to 429.0 ps, 293 buffers added
   clock: fast corner, registers 242.5 to 269.9 ps, 90% within 247.3 to 260.3 ps, 293 buffers added
       final |  5 | 489 | 208 | 2 | 122 | +0.1% | -12.692 | -4248.3 | -66.2 | 9 | u_transform/u_inverse_horizontal/eo_hold\[1\]\[22\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 3582 hold buffers.
   M2  50.82%   M3  56.61%   M4  24.23%   M5  23.12%   total overflow 0 after 12 extra iterations
   [INFO GRT-0018] Total wirelength: 801802 um

.. list-table:: ``make timing`` (SS setup, FF hold)
   :header-rows: 1

   * - stage
     - lane-22
     - lane-23
   * - placement, ideal clocks
     - (lane-21's placement)
     - -8.5 ps (TNS -37.8 ps), hold -4.8 ps
   * - tree stage, placement parasitics
     - -25.5 ps (TNS -119.2 ps), hold +12.3 ps
     - -14.0 ps (TNS -127.7 ps), hold +14.7 ps
   * - global route
     - -94.5 ps (TNS -8.33 ns), hold -26.5 ps (TNS -0.93 ns)
     - -60.0 ps (TNS -5.85 ns), hold -22.0 ps (TNS -0.10 ns)

On the global route the worst setup paths end in the vertical engine's accumulators (``u_vertical/ee83_acc[24]``)
and transpose B's write data (-46.4 ps), and the worst hold paths at scan inputs of ``u_turn_b``. Transpose A's
write data, lane-22's worst, is not among the forty worst setup endpoints.

.. image:: lane-23-groute.png
   :width: 40%

The picture is the globally routed lane, cells coloured by unit (``make image`` on ``build/cclm_lane/groute.odb``).

Memory clocks before the route
------------------------------

lane-22's window on transpose A's write data came from the memory's clock, which its routed extraction gave about
70 ps of wire ahead of the memory's leaf (run lane-22). Before starting this route the memories' clock pins were
read on the tree stage's database and on the global route, with a session of its own that prints each pin's arrival
at both corners and the worst paths into and out of each memory (not committed)::

   MEM u_transform/u_transpose_a/u_macro/wclk at (8.8 200.7) arrival slow 417.8 fast 257.6 net clock_balance_0_84_3_net
   SETUP-IN slow: u_transform/u_transpose_a/u_macro/ren_in    22.84 (MET)
   HOLD-IN fast:  u_transform/u_transpose_a/u_macro/waddr_in[0]    15.11 (MET)

.. list-table:: Clock arrival at the memories' write clock pins (slow / fast, ps)
   :header-rows: 1

   * - memory
     - tree stage (placement parasitics)
     - global route
   * - luma ping
     - 431.1 / 259.4 (read clock)
     - 444.2 / 269.3 (read clock)
   * - luma pong
     - 419.7 / 258.6
     - 431.9 / 268.0
   * - Cb
     - 431.9 / 261.1
     - 446.4 / 273.8
   * - Cr
     - 444.0 / 276.9
     - 453.5 / 282.4
   * - neighbours
     - 431.9 / 259.1
     - 445.5 / 269.1
   * - transpose A
     - 417.8 / 257.6
     - 438.9 / 271.9
   * - transpose B
     - 413.7 / 264.4
     - 424.8 / 272.6

The tree's target is 422.5 ps at SS and 250.8 ps at FF, so at both stages the memories' clocks lie within the
registers' spread, and transpose A now hangs behind a balancing chain 15 um from its pin, not behind a far leaf.
Nothing in the flow's estimates shows lane-22's window; that appeared only in the routed lane's extraction. The
luma ping's write clock pin read no arrival in this session, although its read clock pin on the same net did; that
was not traced.

The clock nets' global-route guides were also read. Leaving out the boxes of a single GCell (0.57 um), which stand
at the pins, M2 and M3 hold 35.6 of the 77.9 mm of clock guide, nearly all of it in runs under 10 um, and M4 and M5
hold 41.3 mm, with most of the runs over 10 um. The tree is estimated on M5 alone, whose resistance is half of M2's
and M3's, so the short runs are estimated low. ``set_routing_layers -clock M4-M6`` was tried in the global-route
hook: the block stored the range, but the global route came out the same (the same congestion, wirelength, guides
and clock arrivals), so the line was dropped and the detailed route started from the first global route.

Detailed route
--------------

The first detailed route ran at 14 threads, with CI, a mutant run of the top and three timing sessions beside it in
its first iteration, and was still in iteration 3 when that session had to land, which ended it. The second started
from the same global route (its database kept in the build area) at 14 threads, with only one-thread top sessions
beside it. It gave the first's counts in every iteration that the first finished, as a fixed thread count should,
and ended without a violation::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 43:24:40, elapsed time = 04:16:07, memory = 38635.23 (MB), peak = 43863.82 (MB)
   [INFO ANT-0002] Found 0 net violations.

.. list-table:: Router violations after each iteration
   :header-rows: 1

   * - iteration
     - lane-22, second route (alone)
     - lane-23, first route
     - lane-23, second route
   * - 0
     - 27,297 (42 min)
     - 27,562 (58 min, with CI beside it)
     - 27,562 (56 min)
   * - 1
     - 3,106 (62 min)
     - 2,859 (82 min)
     - 2,859 (85 min)
   * - 2
     - 1,857 (41 min)
     - 1,951 (62 min)
     - 1,951 (63 min)
   * - 3
     - 58 (26 min)
     - ended by the landing
     - 77 (37 min)
   * - 4
     - 2 (18 min)
     -
     - 0 (16 min)

The wire is 600,754 um with 1,106,612 vias (M2 104,091 um, M3 245,512, M4 132,264, M5 113,285, M6 5,600). Each
iteration took as long as in the first route or longer, and over a third longer than lane-22's second route, which
ran alone; the cause was not traced. The route of lane-22 left two shorts inside the inverse engines, which became
its two routing markers and LVS shorts; this route left none. The picture is the routed lane, cells coloured by
unit (``make image`` on the route stage's database):

.. image:: lane-23-route.png
   :width: 40%

Final stage and timing
----------------------

The final stage (``make final``, 9 minutes) wrote the GDS, netlist and SPEF. ``make timing`` on the final database
with its SPEF read for each corner::

   worst slack max -36.6
   tns max -940.2
   worst slack min -13.7
   tns min -66.5

.. list-table:: Routed lane before any ECO round (``make timing``, SS setup, FF hold)
   :header-rows: 1

   * -
     - lane-22
     - lane-23
   * - setup
     - -76.7 ps (sign-off), into transpose A's write data
     - -36.6 ps (TNS -940.2 ps), into transpose B's write data ``wdata_in[29]`` and the vertical engine's accumulators
   * - hold
     - -19.2 ps (sign-off)
     - -13.7 ps (TNS -66.5 ps), at ``u_transform/u_vertical/late[27]``

Transpose A's write data, lane-22's worst path, is not among the worst setup endpoints. The lane-22 figures come
from sign-off and the lane-23 figures from the flow's own timing, so the two are not the same measure. ``make
lane-abstract`` then wrote the lane's views from the final database, one corner a session, and each session's own
timing reads setup and hold at its corner: -36.6 ps and -28.6 ps at SS, +77.2 ps and -8.7 ps at TT, +115.9 ps and
-13.7 ps at FF. The hold miss at SS, larger than at FF, is not shown by ``make timing``, which
reports hold at FF only, and its endpoints were not read.

Not run on the routed lane: the memory clocks on its extraction, the ECO round and the sign-off, so the lane's
pending rows still give lane-22's figures.
