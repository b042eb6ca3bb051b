lane-14: the lane's next pass through the clock tree
====================================================

The lane was synthesized, floorplanned, placed and taken through its tree stage at 8 threads with this session's flow
changes together: synthesis that keeps register names (24c02b6, 108,061 cells), the new grid over the memories
(a70d665), lane-12's unpadded placement at 0.62, and the balancing step in the tree stage (5dbd8c2). The sources are
those of f8e0176. It stops after the tree, so that the next session can start its global and detailed route at once.
No picture was taken.

The balancing step ran two rounds::

   clock: round 0, 629 groups, target 432.5 ps slow and 271.1 ps fast (clkbuf_leaf_84_clk_regs), 238 buffers ahead of 177 nodes
   clock: slow corner, registers 419.6 to 452.7 ps, 90% within 426.7 to 446.5 ps, 315 buffers added
   clock: fast corner, registers 252.5 to 280.2 ps, 90% within 258.1 to 271.5 ps, 315 buffers added
   final |  4 |   407 | 190 | 10 | 125 | +0.1% | -16.766 | -3224.5 | -27.0 | 3 | u_transform/u_inverse_horizontal/out_data[...]
   final |  0 | 11898 |   0 |    +4.9% | -39.817 | -5101.223 | u_ports/result_out_data[18]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 11898 hold buffers.

.. list-table:: After the tree stage and its repair
   :header-rows: 1

   * - figure
     - lane-10
     - lane-13
     - lane-14
   * - register arrivals at SS
     - 351.2 to 498.6 ps
     - not measured
     - 419.6 to 452.7 ps
   * - setup WNS
     - -9.9 ps
     - -74.0 ps
     - -16.8 ps
   * - hold buffers, worst hold left
     - 6,329, -52.3 ps
     - 11,328, -94.2 ps
     - 11,898, -39.8 ps
   * - cells, utilization
     - 119,185, 54.9%
     - 119,535, 55.0%
     - 120,707, 55.4%

The spread of the arrivals fell to 33 ps, as clock-01 measured, but hold repair still inserted nearly 12,000
buffers, mostly on scan inputs, so the router gets no fewer cells. Ordering the chains by clock gate is the fix that
remains for that. The tree's database is ``build/s5/l14/flow/results/asap7/cclm_lane/base/4_cts.odb``, which is not
kept in the repository and rebuilds with ``make cts``. It was made before the flow's clock buffers named their
output nets apart from themselves, so its balancing buffers (``clock_root_0``, ``clock_balance_*``) drive nets of
their own names, and its tree stage must be run again before the route.
