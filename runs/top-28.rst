top-28: the core three rows clear of the south edge
====================================================

The top rebuilt from its floorplan with 010115d, on the synthesis of top-21 (the RTL of 6e1ab4e) and, through
global routing and detailed routing, the views of lane-16, on a machine shared with the lane's ECO round and
sign-off (runs/lane-17).

Why
---

top-26's sign-off read a VDD drop of 4.11% at the trunk's first buffers beside the ``clk`` pin. Its node
voltages along the first VDD rail (y 0.54 um) show the cause::

   x (um)      148  172  180  184  188  196  204  212  216  220  228  236  240  244  252
   drop (mV)   0.2  0.4  1.0  4.7  8.8 15.6 21.6 27.1 28.8 27.3 20.2 11.2  7.4  1.5  0.2

The rails above it drop by less than 1.7 mV. The database holds the reason: between x 189 and 238 um every VDD
strap on M5 begins at y 1.023 um, because pdngen stops each strap short of the M5 control pins on the south edge
(y 0 to 0.5 um), so that rail has no via there and is fed from its ends 59 um apart. Every cell on the two rows
beside it draws its current along it, and the trunk's first buffers and the chain ahead of the top trunk stand
there, at the ``clk`` pin. The VSS straps reach lower (0.247 and 0.639 um), so its rail at 0.27 um has a via at
every other strap.

The core now keeps three rows clear of the south edge (``flow/sefton_cclm/outline.py``), so that its first rails
are VSS at 0.81 um and VDD at 1.08 um. On top-28's floorplan both have an M2 to M5 via at every strap from x 184
to 249 um. The outline is unchanged; the core loses two rows of 329 um. The floorplan check passes its 19
floorplan items (its scan chain item waits for the stitch after placement).

Tree stage and global route
---------------------------

::

   clock: mean arrival clk 841.9 ps, aclk 854.4 ps, clk registers 392.0 to 922.0 ps, 90% within 824.4 to 893.8 ps
   clock: at the fast corner clk 530.7 ps, aclk 538.4 ps, clk registers 248.2 to 575.3 ps, 90% within 520.0 to 559.2 ps

Each lockup latch opens within 3 ps of its registers' mean arrival plus half a period at SS (839.6 to 844.5 ps
against 841.6 ps). After the tree's repair, setup stood at -29.3 ps over 49 endpoints (the above-line memory's
error counters) and hold at +5.0 ps after 606 buffers; top-26 had stood at 0.0 ps and -20.5 ps on the chroma
input's skid registers. The hook after global routing (no overflow, 621,766 um) left setup at -7.5 ps and hold
at -11.4 ps, again on the skid registers (``u_chroma_in/skid_data[0]``).

The skid registers' window
--------------------------

A session on top-26's routed database with sign-off's extraction and the project's constraints (both corners
loaded) gives the skid registers +11.2 ps of setup at SS and -5.5 ps of hold at FF, where sign-off read -20.0 ps.
Their inputs are timed from a reference register, and the report shows its clock at 866.4 ps at SS while the
skid registers' capture edge, derated early, lies near 733 ps; at FF the reference in sign-off's report stood at
477.4 ps and the skid registers at 551.6 ps. The window between the two checks is closed by the derating of two
clock paths of about 800 ps (SS) and 520 ps (FF) that share no credit, so hold buffers on these inputs would
trade setup one for one and more. No run has changed that yet.

Detailed route and final stage
------------------------------

The first attempt at the route, at 8 threads beside the lane's ECO round, was stopped 30 minutes in, when the
two routers together had taken all but 0.4 GB of the machine's memory (runs/lane-17). Started again at 10
threads once the lane's router had finished, it routed clean in seven iterations::

   [INFO DRT-0199]   Number of violations = 15097.
   [INFO DRT-0199]   Number of violations = 1616.
   [INFO DRT-0199]   Number of violations = 1101.
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 539453 um.
   Elapsed time: 1:05:40[h:]min:sec. ... Peak memory: 24999268KB.

The flow's final report and the GDS merge followed; ``build/sefton_cclm`` holds top-28's database since, and
top-26's is kept beside it. On the flow's own extraction the routed top stands at setup -25.5 ps (the above-line
memory's error counters, ``u_above_line/order_errors``) and hold -13.5 ps (the skid registers).

ECO round, stopped
------------------

The top's ECO round (``flow/sefton_cclm/eco.tcl``, with the held route of d803876) repaired that database: 7
buffers on 9 slew nets, 114 cells resized (101 of them to a faster threshold flavour) and 35 pin swaps, for an
estimated setup of -5.6 ps, and one hold buffer, the repair finding no room on the skid registers' inputs
(``RSZ-0064``, -12.2 ps). It then held 40,871 nets (841,774 shapes) and was routing its 885 changed nets when it
was stopped: the lane's round, on the same method, had just shown 93 routing markers at sign-off where its new
wires meet held ones. The routed top's routing check and LVS pass at sign-off (below), against about 20 ps of setup
that the round estimated for itself. No database of it was kept.

.. image:: top-28-route.png
   :width: 40%

The picture is the routed top, with the lanes drawn as their abstracts.

Sign-off
--------

``signoff run`` without the DRC deck ran twice on top-28's database, with lane-17's views and GDS, each with
``--record``.

The first run (6 jobs, 34 minutes) began while lane-17's own run was still going, found no run that had judged
the lane's GDS (levels: "no run of its own has judged this GDS"), and so took the lanes' power from their views,
which state none: power 27.8 mW against 424.8 mW in top-23, and a VDD drop of 0.56%, which is not the top's::

   SIGNOFF FAIL sefton_cclm (not signed off): 21 passed; failed: ir, clocks; open: equiv, rtl, slack, electrical, levels; ...

Its ir failure is the pending row, which that figure left with nothing to fail. The own IR sum had added the
0.56% up as a pass; it now fails on that report, because its power counted no lane (0e9778e).

The second run (8 jobs, beside lane-17's sign-off run again for its record) counted each lane at 99.45 mW (425.5
mW in all) and its figures are those in runs/signoff.csv::

   SIGNOFF FAIL sefton_cclm (not signed off): 20 passed; failed: routing; open: equiv, rtl, ir, slack, clocks, electrical, levels; ...
   drop/VDD  2.1279 % (at most 2), 14.9 mV at u_lane1 (67.77, 411.609)
   drop/VSS  1.4264 % (at most 2), 9.99 mV at u_lane3 (261.36, 411.225)

Its routing check did not run to its end: the kernel killed one of its tiles' sessions for memory (12 GB, while
the lane's run shared the machine), and a check that crashes fails. The first run's routing check had passed on
the same database, and run again on its own once the machine was free (``--only routing``) it passed once more
(6 of 6 items, wire length 539,450 um). Every other check gave the first run's figures.

The worst cells at the clock pins now drop 3.9 mV (0.55%, ``aclk_delay_25`` and ``clock_trunk_0`` on the row at
1.08 um), where top-26 read 28.8 mV. The lanes' pins read 2.13%, 2.09%, 1.98% and 1.94% (u_lane1, 0, 3 and 2),
about as in top-23. The own IR sum adds 2.75% on VDD and 2.14% on VSS, within 3%.

.. list-table:: Sign-off of the routed top
   :header-rows: 1

   * - check
     - top-23
     - top-28
   * - setup at SS
     - -52.2 ps, 63 endpoints
     - -25.5 ps, 72 endpoints (54 error registers of the above-line memory, 7 skid registers, the waiting queue, the collectors' read pointers); the lanes' ``scan_in`` meet it by 67.7 ps at least
   * - hold at FF
     - -8.0 ps func, -17.2 ps scan_shift
     - -12.6 ps in both modes, 157 endpoints (the worst from ``chroma_in_last`` into a skid register; 155 from the south station into the result, reconstruction and coefficient collectors' queues)
   * - slew over 320 ps at SS
     - 60 pins
     - 14 pins (374.7 ps, ``u_above_line/_1899_``)
   * - port register skew at SS
     - 28.3 ps, passes
     - 82.0 ps on 89 of 602 port registers (``u_collect_coeff/g_lane_queue[2].u_queue/read_select[0]`` at 898.8 ps, mean 816.8 ps)
   * - VDD drop
     - 4.57% on the first row at the clock pins
     - 2.13% at ``u_lane1``'s pins (second run)
   * - routing, LVS
     - pass
     - pass
   * - wire length
     - 538,547 um
     - 539,454 um

The port register skew is new: the tree stage's second round aimed at 847.5 ps at SS (``south_registers_1_9``)
where top-26's aimed at 830.5 ps, and the worst register, a read pointer of the coefficient collector's queue
behind a clock gate, arrives 82 ps after the port registers' mean. Its cause has not been traced. The equivalence
and rtl checks stand as in top-23 (the lanes' 12 scan inputs behind the latches, and 169 registers undecided).
``make checks`` passes its SLVT share (21.7% of 40,044 cells), channels (10.002 um), pin order and latencies, and
the scan shift simulation passes through all six chains and the four-state simulation on this netlist.

DRC deck
--------

The deck was run apart from the rest of the sign-off (``signoff run --only drc -j 4``). Its first start was
killed for memory beside the lane's ECO route. The second had judged about 272 of its 368 windows when the
machine was shut down, and gave no verdict, so the top's DRC deck has still never finished.
