lane-22: lane-21's placement through the tree stage of 2c16b4b, detailed route unfinished
=========================================================================================

lane-21's placement (89ac9d2) with the tree stage of 2c16b4b, which cuts the setup of ``scan_en`` for its repair,
run in a work area of its own at 2 threads and copied over lane-21's tree stage, then global and detailed route at
14 threads alone on the machine.

Tree stage and global route
---------------------------

::

   [INFO RSZ-0094] Found 355 endpoints with setup violations.
        0* | ... | -110.127 | ... | u_transform/u_inverse_vertical/product_b\[64\]$_DFF_P_/D
     final | ... |  -17.393 | ... | u_transform/u_inverse_horizontal/out_data\[60\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 4119 hold buffers.
   M2  50.83%   M3  57.42%   total overflow 0 after 3 extra iterations
   [INFO GRT-0018] Total wirelength: 812583 um

.. list-table:: ``make timing`` (SS setup, FF hold)
   :header-rows: 1

   * - stage
     - lane-16
     - lane-21
     - lane-22
   * - tree stage, placement parasitics
     - -17.8 ps, hold +10.3 ps
     - -145.6 ps, hold +14.6 ps
     - -25.5 ps (TNS -119.2 ps), hold +12.3 ps
   * - global route
     - -96.4 ps, hold -33.5 ps
     - -178.6 ps, hold -5.6 ps
     - -94.5 ps (TNS -8.33 ns), hold -26.5 ps (TNS -0.93 ns)

Every clock buffer stays at LVT. On the global route the worst setup paths end at transpose A's write data
(``u_transform/u_transpose_a/u_macro/wdata_in[60]``) and the worst hold paths inside the first corner turn
(``u_transform/u_turn_a``), the same places as in lane-16. The detailed route was started on this.

.. image:: lane-22-groute.png
   :width: 40%

The picture is the globally routed lane, cells coloured by unit (``make image`` on ``build/cclm_lane/groute.odb``):
the transform fills the north two thirds between transpose B at the top and the memory column on the west edge.

Detailed route
--------------

At 14 threads alone on the machine (peak 43.3 GB):

.. list-table:: Router violations after each iteration
   :header-rows: 1

   * - iteration
     - lane-16
     - lane-22
   * - 0
     - 27,005 (56 min)
     - 27,297 (51 min)
   * - 1
     - 3,026 (81 min)
     - 3,106 (80 min)
   * - 2
     - 1,661 (48 min)
     - 1,857 (61 min)
   * - 3
     - 39 (29 min)
     - 494 at 90% of the iteration (27 min)

The route was stopped in its fourth iteration, unfinished, when the session had to land, so the run has no routed
database, final stage, views or sign-off. Its global route (``5_1_grt.odb``) and tree stage are kept in the build
area, so the route can start again from them. The route began too late in the session to end within it: a route
of this lane needs about four hours alone on the machine, and must start within the first two hours.

