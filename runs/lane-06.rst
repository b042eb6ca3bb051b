lane-06: global routing of the tall lane, and detailed routing stopped by the machine's memory
==============================================================================================

This run continued lane-05 from its clock tree database, with the same sources (commit 1f275cd, copied into
``build/lane_pd/rtl``) and 8 threads on 8 pinned cores. Global routing on M2 to M6 reached zero overflow,
and its repair left setup 36 ps short. Detailed routing was killed by the kernel's out-of-memory handler after
65 minutes, at 60% of its first iteration, so the lane has no routed database, GDS, SPEF or routed views.

.. image:: lane-06-groute.png
   :width: 50%

In this picture the transform is lilac, the scorer light green, the port registers teal, the reconstruction
dark red, the fit brown, the downsampler blue and the neighbour store pink.

Global routing
--------------

Pin access took 21 minutes, global routing one minute, and the repair on global-route parasitics 38 minutes
(1,524 setup endpoints, 171 buffers, 899 cells resized, 417 hold buffers). The routing stayed far from
congested::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1068543        349224           32.68%             0 /  0 /  0
   M3             1476113        585457           39.66%             0 /  0 /  0
   M4             1128644        132697           11.76%             0 /  0 /  0
   M5             1108536         82598            7.45%             0 /  0 /  0
   M6              717990          2180            0.30%             0 /  0 /  0
   Total          5499826       1152156           20.95%             0 /  0 /  0

The repair stopped with ``RSZ-0062 Unable to repair all setup violations``. ``make timing`` on the database
gives, on global-route parasitics::

   worst slack max -36.0
   tns max -318.5
   worst slack min 14.2

Of the 40 worst endpoints, 26 are in ``u_transform/u_inverse_vertical`` (down to -36.0 ps) and 4 in
``u_transform/u_inverse_horizontal`` (down to -6.7 ps). The worst path is the inverse vertical engine's
accumulate, 25 stages from ``product_first`` into ``odd_hold``, and its launch clock arrives 59 ps after
its capture clock::

   Startpoint: u_transform/u_inverse_vertical/product_first[0]$_DFFE_PP_
   Endpoint: u_transform/u_inverse_vertical/odd_hold[123]$_DFFE_PP_
                      415.1  415.1   clock network delay (propagated)
     22   33.4   28.0   11.0  550.0 v u_transform/u_inverse_vertical/_26315_/Y (INVx13_ASAP7_75t_SL)
      1    0.6   18.2   23.5 1291.3 v u_transform/u_inverse_vertical/_32508_/Y (AO21x2_ASAP7_75t_SL)
                      356.3 1265.3   clock network delay (propagated)
                             -36.0   slack (VIOLATED)

Setup was judged near enough to start detailed routing, because on this kit the routed lane has read 20 to
45 ps better than at global routing.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree (lane-05)
     - after global routing
   * - parasitics
     - placement
     - global routing
   * - setup WNS at SS
     - -1.2 ps
     - -36.0 ps
   * - setup TNS at SS
     - -2.2 ps
     - -318.5 ps
   * - hold WNS at FF
     - +14.7 ps
     - +14.2 ps
   * - overflow
     - not routed
     - 0
   * - standard cells (taps apart)
     - 139,004
     - 139,603
   * - cell area (taps apart)
     - 18,534 um2
     - 18,587 um2
   * - utilization (cells, taps, macros)
     - 46.4%
     - 46.5%
   * - SLVT share
     - 18.6%
     - 18.9%

From synthesis (16,527 um2 of standard cells) to global routing the cell area grew by 12.5%: scan 4.7%, and
the tree with hold and setup repair 7.5%.

Detailed routing
----------------

The detailed router ran its own pin access again (18 minutes, 82,181 groups) and then its first iteration,
whose memory rose with every tenth of the die::

   Completing 50% with 8015 violations.
   elapsed time = 00:25:48, memory = 31293.29 (MB).
   Completing 60% with 15143 violations.
   elapsed time = 00:37:13, memory = 32826.16 (MB).
   Command terminated by signal 9
   Elapsed time: 1:05:10[h:]min:sec. CPU time: user 18664.49 sys 736.05 (496%). Peak memory: 33845412KB.

The kernel log names the process::

   Out of memory: Killed process 11951 (openroad.bin) total-vm:34306184kB, anon-rss:33684984kB

The machine has 47 GB, and other jobs held the rest. The router needs about 34 GB at 60% of its first
iteration with 8 threads on 139,603 cells, so the whole iteration would need about 40 GB. The next pass
should route with 4 threads on a machine kept free of other large jobs, on the reworked lane netlist of
106,631 cells, whose router memory should fall in proportion. The first iteration took 37 minutes for 60%
of the die, so routing alone will take over an hour at this size.

The router warned that no M4 track passes through the centre of the 208 pins of the neighbour memory
(``DRT-0419``), which lies turned on the south edge. Pin access found access points for all of them.

Not done in this run, because no routed database exists: detailed routing, fill, GDS, extraction, the ECO
round (``make eco``), the routed lane's views (``make lane-abstract``) and the full sign-off run. Views from
this global-route database, one corner a session, are in ``build/cclm_lane/abstract_groute`` for the top
to start from. They are estimates, since their parasitics come from global routing.
