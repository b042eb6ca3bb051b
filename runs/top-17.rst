top-17: the top's tree on lane-15's views, with the chains restitched
=====================================================================

The top was synthesized at 71046dc (the arbiter of 4be46f7) and taken through placement and its tree stage on a copy
of lane-15's views, one corner a file, in a work area of its own at 6 and then 2 threads. It was the first build of
the top with the restitch of chains 4 and 5 in its tree stage (cb95c62) and with lane views whose insertion delay is
76 ps longer than lane-12's. It was stopped in its global-route stage. Three faults came out of it, each fixed before
the next build (top-18).

Restitch
--------

The tree stage stopped at once::

   Error: cts.tcl, 90 scan: scan_out[5] is not driven by a scan flop

Placement repair had put one buffer (``wire12085``) after chain 5's last flop for both its functional inverter in
the south station and the port's own buffer, and the walk back from the port stopped at that shared net. The walk
now goes on through such buffers, which keep their other loads (a317ffa). The stage then ran through::

   scan: 13286 flops restitched along the trees of clk aclk in chains 4 5 of 6643 6643, 6 buffers removed

The aclk chain
--------------

``aclk`` has a shallow tree of its own and a chain of delay stages at its pin that brings it to the mean arrival of
``clk``. Its first round is computed from the gap and the measured delay of a hop and a stacked stage, and the second
round corrects what is left, but it can only add delay. On these views the first round overshot::

   clock: 0 aclk 775.0 ps slow, 499.6 ps fast before clk, 5 hops and 18 stacked stages
   clock: 1 aclk -65.4 ps slow, -63.5 ps fast before clk, 0 hops and 0 stacked stages

so every register on ``aclk`` was clocked 65 ps after those on ``clk``, and the functional paths from the core into
the AXI read data missed hold by up to 72 ps at FF (``u_dispatch/blocks[24]`` to ``u_axi_regs/axi_rdata[31]``).
Rounding alone accounts for 45 ps and 30 ps of it, the rest is the estimate. The first round now aims 40 ps short
and leaves the rest to the second (b666a47). The same placement, tree stage again::

   clock: 0 aclk 775.0 ps slow, 499.6 ps fast before clk, 3 hops and 21 stacked stages
   clock: 1 aclk 23.2 ps slow, 8.0 ps fast before clk, 0 hops and 1 stacked stages

which leaves ``aclk`` within about 1 ps of ``clk`` at SS and 6 ps at FF, from the stage's own estimates.

Counters behind a port
----------------------

With propagated clocks the worst setup path of the tree stage starts at the ``result_out_ready`` port::

   u_dispatch/pictures[31]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1666.79 1757.43  -90.64 (VIOLATED)
   u_dispatch/blocks[31]$_SDFF_PN0_/D   (SDFHx1_ASAP7_75t_L) 1660.16 1746.70  -86.54 (VIOLATED)

The port's 360 ps budget counts from the clock's mean arrival, which the late derating puts at 901.8 ps against
801.2 ps at the capturing counter, and the path then runs through 16 gates of the 32-bit increment. Repair stood at
-92.0 ps, and the first build's global-route stage took it only to -71.5 ps. The dispatcher now registers the two
sent flags and the clear before the counters (6e1ab4e, review row F15), so the counters follow the port one cycle
later.

Hold
----

Before repair the tree stage found 3,839 endpoints short of hold (-73.6 ps, TNS -42.8 ns), the input registers and
the lane outputs into the south station. Repair left -31.8 ps at ``u_south_station/down_data_out[41]`` and stopped
with RSZ-0064. Those links launch from a lane's output at the lane's clock pin plus its own tree and are captured at
the station over about 550 ps of clock path that the two do not share, so the 5% derating takes about 50 ps of hold
margin at FF. Top-15 carried the same misses to sign-off (-114.4 ps at FF). This run was stopped in the global-route
stage's hold repair, which stood at -49.4 ps over 50 iterations, because the lane's router beside it had reached
42 GB of the machine's 47.

.. list-table:: Tree stage of the top on lane-15's views, slow corner setup and fast corner hold
   :header-rows: 1

   * - figure
     - top-17 (aclk aimed at the whole gap)
     - top-17 again (aclk aimed 40 ps short)
   * - aclk after clk, SS and FF
     - 65.4 ps, 63.5 ps
     - -0.8 ps, -6.0 ps (estimated)
   * - setup WNS after repair
     - -91.9 ps (dispatcher counters)
     - -92.0 ps (dispatcher counters)
   * - hold endpoints before repair
     - 3,868
     - 3,839
   * - hold WNS after repair
     - -71.8 ps (``axi_rdata[31]``)
     - -31.8 ps (south station)

Not done: the global route and everything after it. The top is built again from synthesis with the registered
counter flags as top-18.
