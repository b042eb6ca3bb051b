top-04: the top's clock tree on the tall lane
=============================================

The detailed placement of top-03 went through the clock tree step several times, each run changing one thing.
The lane's views are those of top-03, so every lane figure is an estimate on a model with an ideal clock, and
the lanes were to be balanced as registers of zero insertion delay. No run converged: the best one starts timing
repair at -440 ps, against -80.4 ps after placement.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - change
     - tool's lines
     - outcome
   * - stock tree (BUFx4, BUFx8, BUFx12), lanes on the builder's macro tree
     - ``Clock net "clk" for macros has 126 sinks``, ``inserted 4913 delay buffers``, ``DPL-0036`` on ``wire14084``
     - the four lanes, 570 um apart, and the 122 clock gates formed one tree 1.2 mm deep on average, and a repair
       buffer stood on a lane
   * - lanes off the tree, hung on a leaf buffer after it
     - ``inserted 79 delay buffers``, ``DPL-0036`` on ``wire13566`` at y = 614.9 um
     - a clock repair buffer stood past the die's north edge. The top's hooks now move every cell on a keep-out
       or outside the core to a free row before each legalization.
   * - as above
     - repair starts at ``-7394.592`` ps; ``network latency u_lane2/clk 8742.71``
     - the placed lane's model gave its clock pin the 6.4 pF of its unbuffered net. The model now gives it a
       BUFx12 input.
   * - BUFx12 alone, clock gates clustered within 50 um
     - ``u_lane3/clk 299.80``, ``u_north_station/up_data_out[187]$_DFF_P_/CLK 1661.35``, skew ``1361.56``
     - the register tree has stages of 236 to 259 ps
   * - a buffer every 60 um, memory and lanes on register leaves, aclk aligned
     - ``aclk 754.4 ps before clk, 31 buffers at its pin``, ``mean arrival clk 830.4 ps, aclk 763.7 ps``,
       repair starts at ``-687.031`` ps on 14,021 endpoints
     - the worst endpoints are clock gate enables
   * - clock gates moved from their own tree to register leaves
     - ``mean arrival clk 1194.6 ps``, repair starts at ``-1058.820`` ps
     - gated registers now arrive late instead, so this was taken back
   * - builder's delay buffer derate 0
     - ``inserted 51 delay buffers``, ``-687.031`` ps
     - no effect, and taken back
   * - a trunk of 10 buffers up the spine with taps at the band (666 sinks), the south station (2,087) and the
       north station (1,180), the builder on the tap nets, the 122 gated nets and aclk alone
     - ``inserted 0 delay buffers``, ``mean arrival clk 680.5 ps``, setup ``-841.65``, hold ``-473.69``
     - the regions' trees are not aligned with each other, so paths between regions carry the trunk's delay as
       skew
   * - each earlier tap delayed to the latest region's arrival
     - ``band tap 225.4 ps, 22 buffers``, ``south tap 519.0 ps, 10 buffers``, ``north tap 762.3 ps, 0 buffers``;
       repair starts at ``-440.437`` ps
     - the regions within 27 ps of each other. This is the flow's tree now (commit 3832bdd).

Diagnosis
---------

The clock gates sit on the builder's macro tree, which reaches them in about 450 ps. Their registers then
follow at about 860 ps, while the ungated registers of the same stations arrive at up to 1.66 ns::

   clkbuf_1_0_2_clk_regs/Y (BUFx12_ASAP7_75t_L)   259.0   754.8 ^
   clkbuf_2_1_1_clk_regs/Y (BUFx12_ASAP7_75t_L)   239.0  1041.9 ^
   clkbuf_4_4_0_clk_regs/Y (BUFx12_ASAP7_75t_L)   236.1  1361.9 ^
   u_dispatch/position[1]$_SDFFE_PN0P_/CLK               1583.0 ^

A clock gate's enable is launched by such a register and must arrive before the gate's own clock, so it misses
by the difference. The register tree is an H-tree over a sink region shaped like an I, the band and the spine,
whose quadrants are the lanes. Its branches detour around the lanes, and the builder's latency balancing works
from estimates that static timing does not confirm. A buffer every 60 um brought the mean arrival of clk from
about 1.4 ns to 830 ps but left the gap to the clock gates.

The flow's tree is now an own trunk: buffers placed up the spine with taps at the band, the south station and
the north station, the registers and clock gates of each region moved to their tap, the builder run on the tap
nets alone, and each earlier tap delayed to the latest region's arrival, as the aclk chain does for aclk. It
starts repair at -440 ps, against -687 ps, with the worst endpoints at the above-line error counters and at the
clock gates' test enables, whose ``scan_en`` the flow leaves free. The clock gates' taps then need to arrive about 125 ps ahead of the registers' taps (gate and
gated branch). The views written from the globally routed lane give its clock an insertion delay of 256 to 374 ps
at SS and hold constraints of about 175 ps at its inputs (``coeff_out_credit`` 173.5 ps), so the lanes' clock pins
must be hung about 300 ps ahead of the registers' mean arrival. The hook does not do that yet, and the placed
lane's views that this run used have no insertion delay.

Resets after the tree
---------------------

With propagated clocks the reset bounds failed, because the resets' input delays counted from the registers'
mean arrival through ``at_mean_arrival`` while ``set_max_delay -ignore_clock_latency`` ignores only the clock's
own latency::

   830 ps reference latency + 360.0 input external delay ... u_core_reset_sync/stage_n$_DFF_P_  -319.65 (VIOLATED)

Their input delays now count from the clock's edge (``-clock clk``, ``-clock aclk``), and both bounds hold after
the tree (+513.4 ps and +880.3 ps). The early sign-off run holds the resets to their bounds alone
(``timed by set_max_delay alone, with no port budget: axi_rst_n, rst_n``), and its constrained and exceptions
checks pass on the placed top.

Figures after the tree
----------------------

Propagated clocks and placement parasitics on the tree of the fifth row, before any repair.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS and TNS at SS
     - -687.0 ps, -704,814 ps
   * - hold WNS and TNS at FF
     - -866.1 ps, -803,996 ps
   * - setup skew of clk (report_clock_skew)
     - 1,064 ps, from ``u_lane2/clk`` to a clock gate of the above-line queues
   * - mean arrival, clk and aclk
     - 830.4 ps and 763.7 ps

Not done
--------

The tree was taken on to routing without timing repair, to see the routing and the grid (see the next record).
No hold figure was read after the tree, and the lanes' insertion delay was not balanced, since the placed lane
has none.
