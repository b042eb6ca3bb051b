lane-10: clock tree and global route on the freeze outline
==========================================================

The placement of lane-09 (31de063, Kogge-Stone map, 135.54 x 248.67 um) went through the flow's clock tree stage
and global routing at 4 threads, with the clock hooks of flow/lib (memory clock pins off the tree while it is
built, then on the nearest ungated leaf buffer, tree wires estimated on M5).

.. image:: lane-10-groute.png
   :width: 40%

Clock tree
----------

The tree stage took 16 minutes. Setup repair reached -9.9 ps (6 endpoints), and hold repair inserted 6,329
buffers (+4.7% of cell area) and stopped short::

   final |  8 | 1016 | 244 | 18 | 190 | +0.2% |  -9.949 | -3029.4 | -16.0 | 6 | u_transform/u_inverse_vertical/ee_term[42]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 6329 hold buffers.

The builder treats the 270 clock gates as macro sinks and the 3,744 ungated registers as a register tree
(``clk_regs``), and balances the two with 59 delay buffers. The gated branches below the gates are built apart and
differ in depth (16 to 572 sinks), so the registers' arrivals spread widely::

   Clock clk (slow)   351.21 min   498.56 max   147.35 skew
   Clock clk (fast)   206.21 min   306.42 max   100.21 skew

At the slow corner the ungated registers arrive at 451 ps on average and the gated ones at 431 ps, and a few leaf
nets span 50 to 100 um (the median span is 12 um). Most hold misses are scan inputs of ungated registers fed from
gated ones, such as ``u_transform/u_vertical/source[0]`` (-50.3 ps at FF, launched at 214 ps and captured at 293 ps),
and the transpose memories' write data, whose clock pins hang on ungated leaves while the corner turns that feed
them are gated (``u_transform/u_transpose_b/u_macro/wdata_in[35]``, -50.2 ps, with the memory's 50 ps hold).

Two trial builds from the same placement limited the cluster diameter to 30 and 20 um. Both made the skew worse
(145 and 169 ps at SS) and doubled the median leaf span, so neither was kept. What the tree needs is a balance of
the gated branches against the ungated registers, as the top's own tree does, and the memories' clock pins on a
point of the tree that arrives with the gated corner turns. Neither was done in this pass.

Global route
------------

Global routing itself is clean on M2 to M6 after nine extra iterations::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              773929        281576           36.38%             0 /  0 /  0
   M3             1105406        505125           45.70%             0 /  0 /  0
   M4              842961        131632           15.62%             0 /  0 /  0
   M5              834569         83620           10.02%             0 /  0 /  0
   M6              543980          2318            0.43%             0 /  0 /  0
   Total          4100845       1004271           24.49%             0 /  0 /  0

The first run repaired setup to -20.8 ps (32 endpoints), but its hold repair over 3,362 endpoints ran for 50
minutes, sat at a total of -2,199 ps for 600 iterations while adding buffers, and then began a second pass. It
was stopped, so that run kept no database. The second run (8 threads for the router's pin access) skipped the
repair after global routing (``SKIP_INCREMENTAL_REPAIR = 1``), leaving setup and hold to the ECO stage on the routed
lane.

.. list-table:: Slack after global routing, propagated clocks, global-route parasitics
   :header-rows: 1

   * - figure
     - with repair (stopped)
     - without repair
   * - setup WNS at SS
     - -20.8 ps (32 endpoints)
     - -37.1 ps
   * - setup TNS
     - -235.7 ps (endpoints)
     - -4,585.7 ps
   * - hold WNS at FF
     - -44.1 ps (-40.5 in its second pass)
     - -55.3 ps
   * - hold TNS
     - -1,956 ps, 3,362 endpoints at the start
     - -14,766.0 ps
   * - cells (without taps)
     - not kept
     - 119,185
   * - utilization
     - not kept
     - 55.3%

The utilization after the tree is 55.3% against the 54% that sized the outline, because the hold buffers of the
tree stage add 4.7% of cell area where lane-05 added under 1%.
