top-11: the top's tree with delay ahead of taps and gates, and its global route
=================================================================================

The clock tree step ran once more on the detailed placement of top-07 and the lane views of top-10, with the
scripts of commit 0ae491e. It mends the two faults that top-10 found. The chain ahead of each tap mixes hops of
100 um with stacked stages, so that it meets both corners, and what the branches of a clock gate share stands
ahead of the gate, so that the gate is clocked with its registers. The second round now takes the latest group
as its target. Global routing followed without its incremental repair, as in top-09.

.. image:: top-11-groute.png
   :width: 40%

The picture is the globally routed top (``make top-image`` with ``LANE_VIEWS=build/h3/lane_views_grt``).

The tree
--------

::

   clock: 0 clock_tap_south_registers  5 hops and  8 stages ahead of the tap
   clock: 0 clock_tap_band_registers   7 hops and  8 stages ahead of the tap
   clock: 0 clock_tap_band_gates       8 hops and  6 stages ahead of the tap
   clock: round 0, target 757.9 ps slow and 498.1 ps fast (u_lane1), 989 buffers, expected within -37.7 to 28.4 ps
   clock: round 1, target 816.1 ps slow and 546.4 ps fast (band_registers_1_3), 79 buffers, expected within -39.0 to 27.9 ps
   clock: 1 aclk 74.0 ps slow, 38.3 ps fast before clk, 0 hops and 3 stacked stages
   clock: mean arrival clk 817.0 ps, aclk 811.9 ps, clk registers 472.2 to 838.6 ps, 90% within 793.4 to 835.2 ps
   clock: at the fast corner clk 522.5 ps, aclk 526.1 ps, clk registers 297.5 to 549.5 ps, 90% within 507.0 to 544.2 ps
   clock: u_lane1 pin 472.8 ps slow, 316.3 ps fast, its registers' mean 830.4 ps slow, 543.5 ps fast

The wire from the trunk to the first hop and from the last hop to the tap made the top's groups about 40 ps later
than the first round had counted, so the second round brought the lanes to them (two stages each). ``aclk``
follows ``clk`` within 5.1 ps at the slow corner and 3.6 ps at the fast one.

Timing after the tree
---------------------

Read on the saved database with placement parasitics, and on the global route with its parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - top-10, tree
     - top-11, tree
     - top-11, global route
   * - setup WNS before repair
     - -244.7 ps
     - -198.1 ps
     -
   * - hold WNS before repair
     - -68.6 ps
     - -80.3 ps
     -
   * - setup WNS and TNS
     - -136.2 ps, -11,431 ps
     - -114.4 ps, -11,139 ps
     - -175.1 ps, -8,564 ps
   * - hold WNS and TNS
     - -41.1 ps, -13,342 ps
     - -60.3 ps, -19,276 ps
     - -92.6 ps, -24,871 ps
   * - hold buffers
     - 8,439 (limit)
     - 7,223
     - 7,223
   * - worst ``aclk`` hold
     - -30.0 ps
     - -15.6 ps
     -

The clock gate enables are gone from the worst setup endpoints. What remains at the tree are the reconstructed
chroma outputs fed from the queues of ``u_lane3`` north of the memory (``u_recon_out/out_data[28]``, -114.4 ps),
the dispatcher's block counter (-108.4 ps) and the above-line write across the memory (-100.2 ps). Hold repair
stopped short of its buffer limit::

   final |       0 |    7223 |            0 |    +0.5% | -60.252 | -19820.047 | u_dispatch/u_luma_desc/g_entry[1].entry_data[21]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Global routing
--------------

Global routing has no overflow, as in top-09::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              893539        121974           13.65%             0 /  0 /  0
   M3             1169939        396662           33.90%             0 /  0 /  0
   M4              893004        101023           11.31%             0 /  0 /  0
   M5              896400        279625           31.19%             0 /  0 /  0
   M6              605123         11816            1.95%             0 /  0 /  0
   M7              602092         91693           15.23%             0 /  0 /  0
   Total          5060097       1002793           19.82%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 672565 um

On the global route's parasitics the hops cost more than the placement estimate that aligned them, about 45 ps
each at the fast corner against 38.9 ps, and the first wire from the trunk's pin buffer to the band's chain
takes 83 ps. The band's registers thus come up to 40 ps later at the fast corner than the south station's gated
registers, and a scan input between the two misses hold by 91 ps::

  83.4  102.1 ^ clock_align_clock_tap_band_registers_0_0/Y (BUFx12_ASAP7_75t_L)
  44.8  146.9 ^ clock_align_clock_tap_band_registers_0_1/Y (BUFx12_ASAP7_75t_L)
   2.1  617.8 ^ u_dispatch/picture_qp[4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
  -2.4  623.4   clock reconvergence pessimism
 -91.2   slack (VIOLATED)

The worst setup endpoint on the global route is the above-line arbiter's read request, fed from the queue of
``u_lane3`` through three long wires across the memory (216, 120 and 174 ps), -175.1 ps.

The ports of the lanes, timed on the global route against the lanes' views, inbound as paths that end at a
lane's pins and outbound as paths that start at its clock:

.. list-table::
   :header-rows: 1

   * - lane
     - inbound setup
     - inbound hold
     - outbound setup
     - outbound hold
   * - ``u_lane0``
     - +163.2 ps
     - +32.1 ps
     - +52.9 ps
     - -3.8 ps (``u_south_station/down_data_out[49]``)
   * - ``u_lane1``
     - +135.4 ps
     - +65.3 ps
     - 0.0 ps (a lockup latch that borrows)
     - +18.5 ps
   * - ``u_lane2``
     - +110.1 ps
     - +36.2 ps
     - +42.4 ps
     - -1.0 ps (``u_south_station/down_data_out[611]``)
   * - ``u_lane3``
     - +132.5 ps
     - +66.1 ps
     - +37.9 ps
     - +9.7 ps

So the stations meet the lanes' port registers for setup in all four placements, and miss hold by at most
3.8 ps on two south station registers behind the south lanes' outputs.

A hold repair on the global route's parasitics ahead of detailed routing was tried as a hook of the routing step.
With the global route held incremental, the repair legalized after every ten iterations of two buffers each,
so 4,681 endpoints would have taken hours. It was stopped after 120 iterations (-92.6 to -68.4 ps) and the hook
was dropped. Detailed routing went on from this global route (top-12), which leaves hold to the ECO round.
