lane-22: lane-21's placement through the tree stage of 2c16b4b, routed and signed off before any ECO round
==========================================================================================================

lane-21's placement (89ac9d2) with the tree stage of 2c16b4b, which cuts the setup of ``scan_en`` for its repair,
run in a work area of its own at 2 threads and copied over lane-21's tree stage, then global and detailed route at
14 threads alone on the machine. The first detailed route was stopped unfinished for the end of a session; it was
run again from the same global route in the next session, from 08919bd. The commits made while it ran (d6bed5d,
5f86bc8) change the placement stage and the top's net rename, which neither the route nor the final stage runs.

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

Both routes ran at 14 threads alone on the machine. The second gave the first's counts in every iteration that the
first finished, as a fixed thread count should, and took less time for each::

   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 31:37:04, elapsed time = 03:10:11, memory = 36955.04 (MB), peak = 43795.74 (MB)

.. list-table:: Router violations after each iteration
   :header-rows: 1

   * - iteration
     - lane-16
     - lane-22, first route
     - lane-22, second route
   * - 0
     - 27,005 (56 min)
     - 27,297 (51 min)
     - 27,297 (42 min)
   * - 1
     - 3,026 (81 min)
     - 3,106 (80 min)
     - 3,106 (62 min)
   * - 2
     - 1,661 (48 min)
     - 1,857 (61 min)
     - 1,857 (41 min)
   * - 3
     - 39 (29 min)
     - 494 at 90%, stopped
     - 58 (26 min)
   * - 4
     - 18
     -
     - 2 (18 min)

The two left are shorts on M2 inside the inverse engines (``u_inverse_vertical`` at 127.8, 207.8 um and
``u_inverse_horizontal`` at 79.7, 147.9 um). The wire is 608,372 um with 1,117,939 vias, and the final stage took
10 minutes. The picture is the routed lane, the two markers as black squares:

.. image:: lane-22-route.png
   :width: 40%

The own checks on the routed lane read SLVT 17.7% of 113,592 cells and utilization 54.4%
(``scripts/check_slvt.py``, ``scripts/check_utilization.py``).

Sign-off
--------

``signoff run signoff/cclm_lane.toml -j 6 --record`` on the routed lane, with CI and the ECO repair below beside it
for part of the run:

::

   SIGNOFF FAIL cclm_lane (not signed off): 21 passed; failed: drc; open: size, routing, lvs, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 64 minutes at a peak of 13.5 GB and wrote its figures to runs/signoff.csv. ``make scan-sim`` (four chains
of 4,037 and 4,038 flops) and ``make four-state`` pass on the routed netlist.

.. list-table:: Sign-off of the routed lane before any ECO round
   :header-rows: 1

   * - check
     - lane-16
     - lane-22
   * - setup at SS
     - -74.1 ps, 101 endpoints
     - -76.7 ps, 129 endpoints (``u_turn_a`` into transpose A's write data)
   * - hold at FF, both modes
     - -10.1 ps, 6 endpoints
     - -19.2 ps, 80 endpoints (``u_horizontal`` into ``u_turn_a``)
   * - slew over 320 ps at SS
     - 27 pins
     - 28 pins (worst 370.9 ps, a scan input of ``u_horizontal``), and 5 scan ports without a buffer
   * - register clock slew at TT
     - 81.8 ps, 8 pins
     - 97.7 ps, 11 pins (``u_horizontal/out_valid``)
   * - routing, LVS
     - 13 markers, 1 short
     - 2 markers, the router's two shorts, which LVS reports too
   * - DRC deck, on the 73 of 364 windows it judges
     - no marker
     - no marker
   * - IR drop
     - pass
     - pass

The DRC deck found nothing in the rules it judges, as on lane-16, so the only failure is the pending row that
lane-17 had put back; the row is removed. The setup paths end where the global route's did, in transpose A's write
data, and the hold paths inside the first corner turn.

ECO repair on lane-22
---------------------

The repair session of an ECO round (``flow/cclm_lane/eco.tcl``) ran on the routed lane at 2 threads, with the
router's own report as its input markers (``ECO_INPUT_DRC``), so that its wire estimate (70316a2) ran on a real round
for the first time. Its route and check sessions were not run. It buffered the 5 scan ports, upsized the 7 memory
clock drivers to BUFx24 and 4 data drivers over 290 ps, and found no register clock leaf over 60 ps at SS in its own
extraction, where sign-off finds 11 pins over it at TT. Its lines::

   eco: before, setup -76.7 ps, hold -19.2 ps
   final |  0 | 153 | 2 | 1 | 28 | +0.0% | 0.045 | -4231.1 | 0.0 | 0 | u_transform/u_inverse_horizontal/product_eo\[41\]$_DFF_P_/D
   eco: 305 hold endpoints buffered with HB1xp67_ASAP7_75t_R, 24 left for their setup slack, worst hold now -27.6 ps
   [INFO RSZ-0032] Inserted 186 hold buffers.
   eco: 1098 changed nets, 2196 estimates of a net at a corner
   eco: 7 hold endpoints buffered with HB1xp67_ASAP7_75t_R, 8 left for their setup slack, worst hold now -17.0 ps
   [INFO RSZ-0032] Inserted 13 hold buffers.
   eco: estimate after the repair, setup -49.6 ps, hold -13.6 ps

The resizer's setup pass ended at +0.045 ps in its own view, in which the nets it changed carry no wire. A session
of its own on the repaired database (``build/s14/diag``, not committed) timed it three ways:

.. list-table:: The repaired lane, timed at SS and FF
   :header-rows: 1

   * - parasitics
     - setup
     - hold
   * - the resizer's own view at the end of its setup pass
     - +0.045 ps
     - (not reported)
   * - the routed lane's extraction alone (new nets without wire, changed nets with their old extraction)
     - -94.3 ps
     - -27.4 ps
   * - the same with the estimate of the 1,137 changed nets
     - -49.6 ps
     - -13.6 ps

With the estimate, the worst setup path is a hold chain into transpose A's write data whose last cell is the
round's own delay cell: ``eco_hold_6118213`` (HB1xp67) drives the memory pin and 6.6 fF of estimated wire in
77.1 ps at SS. The delay cells went in where setup slack was over 40 ps before them, a figure that the estimate
shows to be too small for a delay cell that drives a memory pin. The same write data still misses hold at FF by
up to 13.6 ps (``wdata_in[22]`` of transpose A), where the worst of these paths already carries about 400 ps of delay
cells and hold buffers at SS. The estimate did what it was written for: the changed nets now have wire, and the
round's figures after the repair are no longer those of a netlist without it. The round itself is not yet fit to route: its delay cells
trade setup for hold one for one and more on the transpose memories' write data, and the setup figure that gates
them is taken before the cell and its wire exist. Both are for the next round, which has not run.

The window on transpose A's write data is set by its clock. The memory's clock pin hangs on the nearest ungated
leaf buffer after the tree is built (``attach_macro_clocks``), here ``clkbuf_leaf_96_clk_regs``, whose input net
from ``clkbuf_5_5_0_clk_regs`` is long: 71.6 ps of wire at SS and 67.9 ps at FF, with a slew of about 200 ps at
the leaf's input at both corners. Wire delay is the same at both corners and cell delay is not. The worst setup
path at SS starts at ``u_transform/written_a[1]`` on an ungated leaf, whose clock arrives at 500.8 ps, and the
memory's at 450.0 ps, 50.8 ps earlier. The worst hold path at FF starts at a register of ``u_turn_a`` behind a
clock gate and the two buffers after it, whose clock arrives at 254.2 ps, and the memory's at 342.8 ps, 88.6 ps
later. The two paths start at different registers, so the two skews are not one figure seen at two corners, but
each loses to the same memory clock, setup at SS and hold at FF, on top of the memory's 50 ps hold time, and delay
cells alone cannot open both. The cause lies in the tree stage, in the leaf that feeds the memory and the wire ahead of it, and no
change has been made or tried for it yet.
