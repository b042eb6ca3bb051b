top-09: the top globally routed on its own tree
===============================================

The clock tree database of top-08 went on through the flow's global routing, detailed routing, fill and GDS,
with the scripts of commit dc35535 and the placed lane's views. It reached detailed routing and no further.
Global routing ran without its incremental repair
(``SKIP_INCREMENTAL_REPAIR=1``), because setup repair after the tree had stood still on the same endpoints, and
detailed routing was given ten iterations (``DETAILED_ROUTE_END_ITERATION=10``) to fit the time left.

.. image:: top-09-groute.png
   :width: 40%

The picture is the globally routed top (``make top-image`` on build/sefton_cclm/groute.odb, with the placed lane's
LEF): the lanes' M5 and M6 supply straps, the top's cells in the spine and the band, and the blockages of the
channels and of the memory's strips.

Global routing
--------------

The congestion that stopped top-05 at the memory's south-east corner is gone. The floorplan of top-07 keeps the
strips beside the memory free of cells, and the tree of top-08 puts no buffer and no long branch there, so no
blockage or layer change was needed::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              893542        119992           13.43%             0 /  0 /  0
   M3             1169939        393745           33.66%             0 /  0 /  0
   M4              893004         98184           10.99%             0 /  0 /  0
   M5              896400        277557           30.96%             0 /  0 /  0
   M6              605123         13519            2.23%             0 /  0 /  0
   M7              602092         96543           16.03%             0 /  0 /  0
   Total          5060100        999540           19.75%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 669674 um
   [INFO GRT-0014] Routed nets: 48096

.. list-table::
   :header-rows: 1

   * - figure
     - top-05 (358.8 x 610.2 um, builder's tree, no repair)
     - top-09 (317.1 x 539.5 um, own tree, repaired)
   * - overflow
     - 114 (M5 63, M7 31, M4 14)
     - 0
   * - wire length
     - 845.5 mm
     - 669.7 mm
   * - run time on four threads
     - 32 min, 30 extra iterations
     - 19 min, of which pin access took most, 1 extra iteration

The top floorplan check passes on the globally routed database as on the placement (``make top-check``, 19 of 19),
the lockup latches' clock pins included, which now lead back to ``clk`` through the trunk, a tap, a branch and a
leaf::

   PASS  scan chains     lanes on 0-3 with 12 lockup latches and 4 end registers within 1.6 um of scan_out, [6537, 6537] on 4-5
   check_top_floorplan: 19 passed, 0 failed

The database is kept as ``build/sefton_cclm/groute.odb``, and the clock tree's as ``build/sefton_cclm/cts.odb``.

Detailed routing
----------------

Detailed routing started on four threads. Its pin access took 14 min 45 s for 23,895 groups, and the first
iteration reached 10% with 44 violations in 16 s::

   [INFO DRT-0084]   Complete 23895 groups.
   [INFO DRT-0267] cpu time = 00:58:55, elapsed time = 00:14:45, memory = 1670.19 (MB), peak = 1727.78 (MB)
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 44 violations.

It printed nothing more in the next ten minutes, because the process had been suspended (state ``T``, 8.4 GB) to
keep the machine's memory for the lane's detailed route beside it, which stood at 33 GB with 41 of the 47 GB in
use. It was then ended, since it could not finish in the time left. So there is no routed database, fill, GDS or ECO round of this floorplan yet, and
no DRC count.

Sign-off
--------

The checks that read the RTL and the synthesized netlist alone passed (``--only lock,design,bench,coverage,mutants,size``,
``build/h3/signoff/rtl``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  bench        11 of 11 items passed, 167 s
   PASS  coverage     3 of 3 items passed, 185 s
   PASS  mutants      2 of 2 items passed, 1332 s
   figures: bench_pair_cycles_lane0=600.8 bench_pair_cycles_lane1=601.5 bench_pair_cycles_lane2=600.1 bench_pair_cycles=601.5 synth_cells=33871

The early run on the clock tree database passed lock, placement, constrained and exceptions, and failed only the
derates that its pending row names (the placed lane's one view stands for every corner)::

   FAIL  sdc          19 of 21 items passed, 139 s
           fail derate/func: u_lane0, u_lane1, u_lane2 and 1 more: derated 5%, with a typical view only (at least 10% each way)
   figures: timed_endpoints=55104 exceptions=7 excepted_endpoints=4 max_delays_ns=2.727

The whole run of the checks that ``make top-signoff`` lists reads ``build/sefton_cclm/final.odb`` and
``final.gds``, which do not exist for this floorplan, so gatesim, equiv, rtl, structure, crossings, macros, grid,
routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, levels and goals were not run.
