top-23 to top-25: the 58 um spine, on the routed lane's views
=============================================================

top-21's global route overflowed in the spine just below the above-line memory, where the tree stage's hold
repair had filled the rows with delay cells (runs/top-19). The spine is now 58 um wide (78c7c7c, review row F16), so
the strips beside the memory hold rows of 14.796 um between the halos. These runs rebuild the top on it from the
synthesis of top-21 (the RTL of 6e1ab4e), on the views of the routed lane of lane-16 (clock tree path 395.7 to
509.7 ps at SS), each on a machine shared with the lane's own runs.

* top-23: the floorplan of 78c7c7c, which cut the rows across the channels' height back to the spine.
* top-24: the floorplan of 7db92a0, after the review of the change. No row is kept across the channels' height, so
  that the boundary between the two stations' clock regions stays off the rows, and the tree's leaves are cut at a
  gap of over 20 um on either axis. The floorplan check's new strip rows item passes it (156.6 um of rows a side)
  and fails top-21's floorplan (none).
* top-25: top-24's placement, with the tree stage of 2de2242.

Tree stage
----------

::

   top-23  clock: mean arrival clk 828.7 ps, aclk 834.4 ps, clk registers 371.7 to 850.7 ps, 90% within 814.4 to 841.7 ps
   top-24  clock: 1 aclk 112.7 ps slow, 74.9 ps fast before clk, 1 hops and 2 stacked stages
           clock: mean arrival clk 835.9 ps, aclk 898.8 ps, ...
   top-25  clock: 1 aclk 112.7 ps slow, 74.9 ps fast before clk, 1 hops and 2 stacked stages
           clock: mean arrival clk 835.9 ps, aclk 830.1 ps, ...

The tree is about 60 ps shorter than on the global-route views of top-21, as the routed lane's views predicted.
In top-24 the second balancing round of ``aclk`` overshot by 63 ps. Its chain ends where its last hop ends, and the
wire from there back to the tree at the pin is one more hop than the chain was sized for whenever the count is
odd (top-17's five hops overshot by 65 ps in the same way). Since 2de2242 the last hop of an odd count goes half
the way, and the same round in top-25 lands ``aclk`` 5.8 ps before ``clk`` at SS and 6.1 ps at FF.

.. list-table:: Tree stage (placement parasitics)
   :header-rows: 1

   * -
     - top-21 (46 um)
     - top-23
     - top-24
     - top-25
   * - mean arrival of clk, SS / FF
     - 895.3 / 570.0 ps
     - 828.7 / 525.5 ps
     - 835.9 / 529.2 ps
     - 835.9 / 529.2 ps
   * - aclk after clk, SS
     - -1.3 ps
     - 5.7 ps
     - 62.9 ps
     - -5.8 ps
   * - setup after repair (endpoints)
     - -72.1 ps (60)
     - -21.6 ps (2)
     - -24.5 ps (4)
     - -24.5 ps (3)
   * - hold endpoints before repair, WNS after
     - 2,410, -19.7 ps
     - 3,517, -1.5 ps
     - 3,618, +5.0 ps
     - 3,631, +5.0 ps
   * - delay cells in the database
     - 2,612
     - 2,054
     - 2,530
     - 2,411

The delay cells are counted in each tree database. The repair's own summary line gives only its last pass
(``Inserted 26 hold buffers`` in top-23). Measured across the full width of the spine (58 um, memory included),
the rows at y 160 to 200 um hold 62 to 64% cells in top-23's tree database. In top-21 the same rows held 80% of
the 46 um spine's rows, and the rows beside the memory held none, against 15 to 35% now.

Global route
------------

Pin access took 8 minutes (36 in top-21). Every run routed without overflow after one extra iteration::

   top-23  Total  5967005  928221  15.56%  0 / 0 / 0     [INFO GRT-0018] Total wirelength: 621526 um
   top-24  Total  5968496  930868  15.60%  0 / 0 / 0     [INFO GRT-0018] Total wirelength: 623386 um
   top-25  Total  5968496  930646  15.59%  0 / 0 / 0     [INFO GRT-0018] Total wirelength: 623216 um

The hook after global routing ran to its end for the first time, in 8.3 minutes on top-23.

.. list-table:: Global route, before and after the hook's repair (global-route parasitics)
   :header-rows: 1

   * -
     - top-23
     - top-24
     - top-25
   * - setup before / after
     - -40.4 / -40.5 ps
     - -45.4 / -38.1 ps
     - -44.8 / -38.0 ps
   * - hold before / after
     - -21.9 / +0.9 ps
     - -10.0 / -5.9 ps
     - -10.8 / -1.1 ps
   * - delay cells added
     - 823
     - 634
     - not counted

The setup misses that remain are the lanes' ``scan_in`` in ``func`` and the chroma input's skid registers. Timed
again on top-23's database (placement parasitics), the worst is a lockup latch::

   Startpoint: scan_lockup_chain2_lane2 (negative level-sensitive latch clocked by clk)
                         454.5  454.5   clock clk (fall edge)
        1    1.3   12.3   28.1  551.7 v clock_align_top_1/Y (BUFx12_ASAP7_75t_L)
        ...
       16    9.5   18.9   39.5 1547.9 v clock_leaf_south_registers_92/Y (BUFx12_ASAP7_75t_L)
        1    1.9   22.6   49.3 1597.9 v scan_lockup_chain2_lane2/Q (DLLx1_ASAP7_75t_SL)
                               -68.4   slack (VIOLATED)

A lockup latch opens on the falling edge of ``clk``. The report derates its falling clock path late and the
capture path early, so its 28 ps against 21 ps a stage overstates the difference. By the midpoint of early and late
arrival, which the tree stage balances, a stacked BUFx12 takes about 27 ps on a falling edge at SS against 22.5 ps
on a rising one, and the latches, below 21 to 26 of them, see the falling edge 92 to 117 ps after the registers'
mean rising arrival in top-23's tree database. The lane's ``scan_in`` then changes too late in ``func``.

Detailed route
--------------

top-23 was routed, at 10 threads, beside the lane's sign-off run. Its route was done before top-24 and top-25 had
reached their global route, so it carries the floorplan of 78c7c7c and the tree stage before 2de2242. ::

   [INFO DRT-0199]   Number of violations = 14954.
   [INFO DRT-0199]   Number of violations = 1774.
   [INFO DRT-0199]   Number of violations = 1004.
   [INFO DRT-0199]   Number of violations = 34.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 538547 um.
   Elapsed time: 57:50.82[h:]min:sec. ... Peak memory: 25209524KB.

The route is clean after seven iterations in 58 minutes (top-15: 6 violations after five, 72 minutes).

Final stage and sign-off
------------------------

The fill, the flow's final report and the GDS merge with the routed lane of lane-16 took 8 minutes. The database,
GDS and SPEF went to ``build/sefton_cclm`` (top-15's were set aside), and the sign-off ran at 6 jobs without its
DRC deck, as ``make top-signoff`` runs it, and recorded its figures::

   SIGNOFF FAIL sefton_cclm (not signed off): 18 passed; failed: macros, routing, lvs, clocks;
     open: equiv, rtl, ir, slack, electrical, levels

The four failures are pending rows with nothing left to fail: the routing check, LVS, the clocks check (port
register skew) and the macro check now pass, and their rows are removed.

.. list-table:: Sign-off of the routed top, top-15 against top-23
   :header-rows: 1

   * - check
     - top-15 (46 um spine, old arbiter, lane-12's views)
     - top-23 (58 um spine, lane-16's routed views)
   * - setup at SS
     - -313.3 ps, 989 endpoints
     - -52.2 ps, 63 endpoints (coefficient collector's read pointer into the coefficient output register)
   * - hold at FF
     - -114.4 ps, 3,281 endpoints
     - -8.0 ps in func (108 endpoints, south station into the coefficient collector's queue), -17.2 ps in
       scan_shift (``axi_arvalid`` into ``axi_arready``)
   * - slew over 320 ps
     - 523 pins at SS
     - 60 at SS, 49 at TT, 79 at FF
   * - port register skew
     - 48.3 ps against 45.5 ps
     - passes
   * - routing check, LVS
     - 3 markers, 1 short
     - pass
   * - VDD drop (top's share 2.0%)
     - 2.06%
     - 4.57%
   * - wire length
     - 576,089 um
     - 538,547 um

The drop on VDD is mostly local: 145 of the 147 nodes over 2% (of 160,046) lie on the first row near the ``clk``
and ``aclk`` pins (x 198 to 234 um, y 0.54 um), and the worst at x 217 to 221 um, where the clock trunk's first
buffer, the ten stacked stages ahead of the top trunk and the stacked stages of the ``aclk`` chain stand together.
The other two are the lane pins of ``u_lane1`` and ``u_lane0`` at (67.8, 411.6) and (67.8, 152.9) um, at 2.12% and
2.08%, where top-15 read 2.06%::

   aclk_delay_2       VDD  M1  218.9160  0.5400  0.667983
   clock_align_top_0  VDD  M1  218.8080  0.5400  0.667983
   clock_align_top_3  VDD  M1  217.9440  0.5400  0.668067
   clock_trunk_0      VDD  M1  219.6720  0.5400  0.668365

These are buffers that switch on every clock edge, packed into one row at the die's edge. The chains need to
stand higher in the band, nearer the bumps' straps. The IR sum is then 5.21% on VDD (lane 0.63%), over the 3%.
The equivalence and rtl checks differ only at the lanes' 12 scan inputs behind the lockup latches, and the rtl
check leaves 168 registers undecided (the above-line memory's error counters among them).

Own checks on the routed top: the floorplan check passes all 20 items (12 lockup latches, chains 4 and 5 of 6,644
and 6,645 flops), SLVT is 21.3% of 39,919 cells, the channels are 10.002 um and the 542 pins are in the pin
list's order; the register-stage counts give 4 and 5 cycles each way.

.. image:: top-23-route.png
   :width: 40%

The picture is the flow's own routing view of the final stage, reduced, with the lanes drawn as their abstracts.

top-26: the latches' clock and the spread chains
------------------------------------------------

top-26 takes top-25's placement through the tree stage of f312343 (review row F17). After
the tree, each lockup latch is hung on the clock net within 80 um whose falling edge at SS, read at the net's
driver, arrives nearest the registers' mean rising arrival, and each stacked stage of the chains that
``delay_clock_mix`` builds and of the ``aclk`` chain stands two rows above the one before::

   clock: scan_lockup_chain0_lane1 on clock_align_north_registers_1_7_0_1_net, falling edge 831.4 ps at SS against 831.6 ps
   clock: scan_lockup_chain0_lane2 on clock_gate_align_91_0_1_net, falling edge 831.5 ps at SS against 831.6 ps

The 37 cells of the chains at the clock pins now stand from y 0.27 to 12.42 um, 4 of them on the first two rows,
against 0.27 to 2.70 um and 10 in top-23.

.. list-table:: top-25 against top-26
   :header-rows: 1

   * -
     - top-25
     - top-26
   * - setup after the tree stage's repair
     - -24.5 ps (``u_lane2/scan_in[2]``)
     - 0.0 ps (the latches' inputs, where a borrowing latch reads 0)
   * - hold after the tree stage's repair
     - +5.0 ps
     - -20.5 ps (the chroma input's skid registers)
   * - global route overflow, wire
     - 0, 623,216 um
     - 0, 621,584 um
   * - setup, hold after the global-route hook
     - -38.0, -1.1 ps
     - -0.03 ps (``u_lane0/scan_in[2]``), -8.1 ps (the chroma input's skid registers)

A review of the change timed top-26's databases again. At the latch pins the falling edge is 3 to 15 ps after
the mean at SS, not within 0.5 ps as at the drivers, because the choice left out the wire to the latch, and eight
latches on one net moved that net's own registers by up to 10.6 ps. The latch-to-``scan_in`` paths meet setup by
19.3 ps at least after global routing, and the latches' inputs meet hold by 117 ps at least at FF. The worst
setup left, ``u_lane0/scan_in[2]`` at -0.03 ps, comes from the top's pin, not from a latch. Hold at the chroma
input's skid registers is worse than in top-25 (the port window of runs/top-19), for a cause not traced. Whether the
spread chains remove the VDD hot spot can only be judged on a routed top.

After that review, the choice counts the wire to the latch at 0.23 ps a micron, takes ungated nets only, gives a
net two latches at most and stops when the best is more than 30 ps off, and a chain's stacked stages stand in a
column above and below its point, so that a tall chain reaches half as far toward a macro. top-27 takes top-25's
placement through that tree stage::

   clock: scan_lockup_chain1_lane3 on clock_align_north_registers_1_7_0_1_net, falling edge about 834.6 ps at SS against 834.8 ps
   clock: scan_lockup_chain0_lane3 on clock_align_north_registers_1_3_0_0_net, falling edge about 826.5 ps at SS against 834.8 ps

The twelve estimates lie between 826.5 and 843.3 ps against a mean of 834.8 ps, two latches a net. Setup after the
tree stage's repair is met (the latches' inputs at 0), and hold is -20.6 ps at the chroma input's skid registers,
as in top-26. top-27 was not taken further.

top-26 routed, and part of its sign-off
---------------------------------------

top-26 was routed at 10 threads in the session's last hours and routed clean::

   [INFO DRT-0199]   Number of violations = 14948.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 538475 um.
   Elapsed time: 1:02:36[h:]min:sec. ... Peak memory: 24764236KB.

Its fill, final report and GDS merge followed, and its database replaced top-23's in ``build/sefton_cclm`` (top-23's
kept apart). Part of the sign-off ran on it, without ``--record``, so the recorded figures stay top-23's:

.. list-table:: Part of the sign-off, top-23 against top-26
   :header-rows: 1

   * - check
     - top-23
     - top-26
   * - setup at SS
     - -52.2 ps, 63 endpoints
     - -56.3 ps, 79 endpoints (the reconstruction collector's read pointer into its queue's read select)
   * - hold
     - -8.0 ps at FF in func
     - -20.0 ps at FF (136 endpoints, ``chroma_in_valid`` into the skid registers), -15.3 ps at SS (``scan_in[4]``)
   * - slew over 320 ps at SS
     - 60 pins
     - 107 pins (447.4 ps in the north station)
   * - clocks, routing
     - pass
     - pass
   * - LVS
     - passes
     - passes
   * - VDD drop
     - 4.57%
     - 4.11%, 28.8 mV at ``clock_top_trunk_0`` (218.1, 0.54 um)

The lanes' ``scan_in`` paths no longer appear among the misses. The chroma input's skid registers now lead the
hold misses, inside the port window of runs/top-19. Spreading the chains took the drop from 4.57% to 4.11% only:
the worst node is now the top trunk's first buffer, and the trunk's root buffer also stands on the first row at
the ``clk`` pin, where both drive the whole tree. They must stand higher in the band too. The checks of the
sign-off not listed here were not run on top-26.

Not done
--------

The scan shift simulation passes on the routed netlists of top-23 and lane-16 (chains 0 to 3 of 16,149 and
16,153 cycles through the four lanes and their lockup latches, chains 4 and 5 of 6,644 and 6,645 flops), and so
does the four-state simulation after reset.

No ECO round ran at the top. The DRC deck was started on top-23 at 5 jobs and stopped after 34 minutes, when it
had cut the die into 368 windows and started the first five, because it could not end in the session. top-24,
top-25 and top-27 were not routed.
