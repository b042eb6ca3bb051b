top-03: the top placed on the tall lane
=======================================

The lane is placed on its tall trial outline of 156.4 x 284 um, with its ports on the east edge.
``make top-lane-abstract`` wrote its LEF and slow-corner Liberty from ``build/cclm_lane/placed.odb``, and the
top went through ``make top-place`` and the flow's ``place`` on those views, with the scripts of commit 8381380.
Every figure that involves a lane is an estimate on the placed lane's model, whose clock is ideal.

.. image:: top-03-place.png
   :width: 50%

The outline follows the lane: 2 x 156.4 + 46 = 358.830 um wide and 30 + 2 x 284 + 10 + 2 = 610.200 um tall, a
ratio of 1.701. The memory stands in the spine between y 235.7 and 402.3 um. The picture shows the north station
above it (collector queues of lanes 1 and 3 and the above-line arbiter next to the memory's address pins) and the
south station below it (the other collector queues, the dispatcher and the AXI registers), with the stream
registers in the band.

Constraint faults
-----------------

The gate of top-02 failed on one unconstrained endpoint, the first stage of the core reset synchronizer, because
``rst_n`` had no input delay and its maximum delay therefore had no start. ``axi_rst_n`` took the 900 ps AXI budget
through the ``axi_*`` pattern and was bounded to one ``clk`` period, although its synchronizer runs on ``aclk``.
Read on the top-02 database before and after the change::

   u_axi_reset_sync/stage_n$_DFF_P_   909.00 max_delay  ...  -94.76   slack (VIOLATED)
   u_axi_reset_sync/stage_n$_DFF_P_  1818.00 max_delay  ...  814.24   slack (MET)

``rst_n`` now carries the 360 ps budget of the other control pins against ``clk`` and keeps its bound of one ``clk``
period, and ``axi_rst_n`` is bounded to one ``aclk`` period. Both keep ``set_false_path -hold``. The gate passes on
this run, with the reset paths at +508.1 ps and +876.4 ps.

Global placement
----------------

At the old target density of 0.45, global placement on the tall lanes diverged once its overflow fell below 0.3
and carried on to the iteration limit with a wire length of 1.6e7 um, 30 times its start, without noticing. At
0.65 it detects the divergence and returns to its best snapshot::

   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0517812, HPWL increase: 32.2015%.
   [WARNING GPL-0999] Revert to iter:  764 overflow: 0.190 HPWL: 480600643

The legalizer then moves cells by 3% of the wire length at most.

Detailed placement
------------------

The first ``place`` stopped in the detailed placer's check::

   [WARNING DPL-0004] Placed in rows check failed (222).
    PHY_EDGE_ROW_1170_1_Left_1749
   [ERROR DPL-0033] detailed placement checks failed.

Rows 1170 to 1190 run across the channels between the lanes, where the blockages leave no site, and their 222 taps
and end caps stood on the blockages. The floorplan now removes every row across the channels' height, where the
memory and its strips fill the spine anyway.

Scan
----

Twelve lockup latches now stand between the lanes on chains 0 to 3. The floorplan check passes on this run with
``lanes on 0-3 with 12 lockup latches, [6535, 6536] on 4-5`` and fails on the earlier top without latches::

   FAIL  scan chains     lanes on 0-3 with 0 lockup latches, [6535, 6536] on 4-5

Placement repair hung a hold buffer for the memory's ``ce_in`` on a chain net, and the check's walk followed it
and stopped at the memory. It now looks for the nearest scan element behind each net through buffers.

Timing
------

Ideal clocks and placement parasitics, setup at SS and hold at FF. The last column adds one ``repair_timing``
round on the detailed placement (``repair_timing -setup_margin 15 -hold_margin 15`` and a legalization, run by hand
outside the flow), to see what placement alone can reach.

.. list-table::
   :header-rows: 1

   * - figure
     - legalized global placement
     - detailed placement
     - detailed placement and repair
   * - setup WNS
     - -436.5 ps
     - -149.9 ps
     - -80.4 ps
   * - setup TNS
     - -5,736 ps
     - -5,473 ps
     - -589 ps
   * - hold WNS at FF
     - -9.6 ps
     - -11.3 ps
     - +15.0 ps
   * - cell area
     - 7,030 um2
     - 7,069 um2
     - 7,096 um2
   * - utilization (cells, taps and macros over the core)
     - 86.0%
     - 86.1%
     - 86.1%

After repair, the worst paths are the four lane chains' scan outputs, which run from ``u_lane3`` in the north-east
to the south edge::

   u_lane3/scan_out[3] (cclm_lane)           198.6  198.6 v
   place12358/Y (BUFx12f_ASAP7_75t_SL)      126.2  408.0 v
   wire1429/Y (BUFx16f_ASAP7_75t_SL)        105.6  604.4 v
   scan_out[3] (out)                               604.4 v
   -360.0  524.0   output external delay
   -80.4   slack (VIOLATED)

``scan_out[3]``, ``[2]`` and ``[0]`` miss by 80.4, 62.5 and 46.4 ps. The top's own paths stand within 38 ps:
the collector's queue counters for lane 3 (-37.9 ps), the coefficient output register (-37.9 ps) and the
above-line arbiter's read and write registers (-36.3 ps, -31.9 ps). The placement target of 45 ps is met by the
top's own logic and missed by the lane chains' scan outputs. A chain that ran through the lanes in the order
0, 1, 3, 2 would end at a southern lane, or a register at the south edge could end each of those chains. Both are
changes of the RTL.

Not judged here: global routing and its congestion, which the routed run records, and every lane path at its own
clock tree, since the placed lane's model has an ideal clock.
