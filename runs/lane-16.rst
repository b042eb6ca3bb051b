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
open violations. Final, the ECO round, the views and sign-off have not run on lane-16, so the lane's recorded
sign-off is still lane-15's.
