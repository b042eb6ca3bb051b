lane-15: scan chains stitched along the clock tree, and the lane routed again
=============================================================================

The lane of lane-14 (synthesis of 24c02b6, the grid of a70d665, the balancing step of 5dbd8c2, sources of f8e0176)
was taken through its tree stage again from lane-14's placement, with the scan chains stitched a second time once
the tree is built (485bf7d, ``scan_restitch`` in flow/lib/scan.tcl), and then routed at 14 threads alone on the
machine. The tree stage and every later stage read the port budgets of a874810; the placement still had the trial
budget of 35% on every port.

Scan chains along the tree
--------------------------

In lane-14 hold repair inserted 11,898 buffers, and 9,526 of them drove a scan input. The chains had been stitched
by location before the tree existed, so neighbouring flops in a chain often sat under branches that part near the
root. The register tree and the gated tree meet only at the root buffer, so such a link carries about 430 ps of
clock path that is not shared, and the 5% derating on it outweighs a flop's clock-to-output delay::

   clock_root_0/Y ... clkbuf_leaf_19_u_transform/mid_clk/Y   407.16 ^ launch clock at SI's driver
   clock_root_0/Y ... clkbuf_leaf_112_clk_regs/Y             458.68 ^ capture clock
   library hold time 9.32, uncertainty 8.00, slack -39.77

The restitch walks the finished tree depth first from the clock port and takes the flops of each leaf net in
nearest-first order, so that a link stays on one leaf or crosses to a sibling. Each chain keeps its last flop and
the ports' buffers, so the output ports stay on their nets, and buffers left without a load are removed. The four
chains are 4,037 to 4,038 flops long, and the floorplan check's chain item passes on the tree database.

.. list-table:: Tree stage, same placement and tree
   :header-rows: 1

   * - figure
     - lane-14
     - lane-15
   * - hold endpoints before repair
     - about 9,500 scan inputs and more
     - 2,139
   * - hold buffers inserted
     - 11,898
     - 4,464
   * - setup WNS after repair
     - -16.8 ps
     - -14.1 ps
   * - hold WNS after repair (15 ps margin)
     - -39.8 ps
     - +11.3 ps
   * - cells, utilization
     - 120,707, 55.4%
     - 113,282, 54.2%

The same walk on the top's globally routed database of top-15 removed 7,241 of its 8,760 hold buffers and left four
scan inputs missing hold before any repair, so the top's tree stage calls it too (cb95c62). The top has not been
built with it.

``repair_design`` crashed in the tree stage after the restitch (signal 11 in ``dbNetwork::net``), twice at the
same point of its pass, once with the output ports moved to the new last flops and once with them left in place.
Restitch and ``repair_design`` together ran through in a session of their own on lane-14's tree database, read
hierarchically as the flow reads it, so the crash needs something else of the tree stage's session, perhaps the
balancing step's own edits. The cause was not found. The slew repair of the chains' long end links therefore runs
in the global-route hook, on the freshly loaded database, where it found 6 slew violations and inserted 10 buffers.

Global route
------------

No overflow. M6 again carries almost nothing::

   M2  51.46%   M3  58.21%   M4  24.36%   M5  25.44%   M6  0.90%
   [INFO GRT-0018] Total wirelength: 820239 um

With global-route parasitics the lane stands at -55.3 ps setup (TNS -4,480 ps, the transform's vertical and
horizontal engines and the writes into transpose B) and -10.8 ps hold at FF (transpose B's write data).

.. image:: lane-15-groute.png
   :width: 40%

The picture is the globally routed lane, cells coloured by unit: the transform (pink) fills the north two thirds,
the scorer (dark red) lies beside the memory column, and the south-east corner below the ports is still empty.

Detailed route
--------------

The router ran at 14 threads alone on the machine, capped after its second iteration
(``DETAILED_ROUTE_END_ITERATION=1``), because an uncapped route could not be finished, filled and signed off within
the session. Pin access took 8 minutes, the first iteration 41 and the second 66, at a peak of 42.4 GB::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 29276.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 4939.
   Total wire length = 619091 um.

The first iteration left as many violations as lane-12's (27,180), so the fewer cells did not make the first pass
easier, but the second removed five in six of them. In lane-12 the second iteration had been projected at two and a
half hours at 8 threads and was never run, so this is the first measure of how the lane's route converges.

.. list-table:: Open violations after the second iteration (router's report)
   :header-rows: 1

   * - type
     - count
   * - ``Lef58EolKeepOut``
     - 2,518
   * - metal spacing
     - 1,001
   * - ``Lef58SpacingEndOfLine``
     - 637
   * - recheck
     - 473
   * - short
     - 192
   * - ``Lef58CutSpacingTable``
     - 114
   * - minimum area, corner spacing
     - 4

By layer, M4 holds 2,294, M2 1,630 and M3 797. In 20 um bins, 1,006 lie at x 40 to 80 um and y 220 to 240 um, under
transpose B on the north edge, and 1,028 at x 0 to 40 um and y 0 to 20 um, beside the neighbour memory on the south
edge, where lane-12 had its peak too. The nets on the M4 violations are the neighbour memory's (1,967) and the
transform's (1,587). The memories' pins are all on M4, along one edge, and the logic packs up to the 2 um halo on
that edge, so the router meets a row of 150 to 200 pins with no free track around them.

.. image:: lane-15-route.png
   :width: 40%

The picture is the routed lane with its cells by unit (``make image`` with ``IMAGE_DRC`` set to the router's report):
every black square is one open violation. They follow the transform's dense north two thirds, and they crowd along
the lower edge of transpose B and the upper edge of the neighbour memory, where those memories' M4 pins face the
logic.

Final stage and sign-off
------------------------

The fill, the final report with its extraction, and the GDS merge took 10 minutes at 12 threads. The lane's views
were written from the new database one corner a run (``make lane-abstract``) into ``build/cclm_lane/abstract``. A
full ``signoff run`` at 8 jobs, with ``--record``, took about an hour. The own checks on the routed lane::

   PASS  utilization  54.2% (target 54%, 52 to 56% accepted)
   PASS  slvt  17.8% of 113292 cells (at most 32%)
   scan-sim cclm_lane: PASS      (chains of 4,037 and 4,038 flops)
   four-state cclm_lane: PASS

.. list-table:: Sign-off of the routed lane, before any ECO round
   :header-rows: 1

   * - check
     - lane-12 (one router iteration)
     - lane-15 (two router iterations)
   * - setup at SS
     - -47.3 ps, 83 endpoints
     - -88.4 ps, 73 endpoints (transpose B's write data)
   * - hold at SS, FF
     - -54.4, -50.3 ps, 1,226 endpoints
     - -7.0, -4.7 ps, 2 and 23 endpoints
   * - clocks
     - port register skew 65.3 ps
     - skew passes, 9 clock pins at 75.2 ps slew at TT (limit 60)
   * - electrical
     - 104 pins over the slew limit, scan outputs without buffer
     - 148 scan enable pins over the slew limit, 2 scan inputs and 3 scan outputs without buffer
   * - IR drop, VDD and VSS
     - 1.38%, 1.32%
     - 0.60%, 0.74% (passes)
   * - LVS
     - 1,060 shorts
     - 109 shorts
   * - routing check
     - 15,913 markers
     - 4,327 markers, 4 of 28 items pass
   * - DRC deck
     - 216 markers in 13 rules
     - 35 markers in 3 rules (M4.S.1, M4.S.2, V4.S.1-2-3), on 73 of 364 windows
   * - structure, equivalence
     - pass
     - pass

Setup got worse where hold got better. The worst paths run into transpose B's write data, whose pins lie in the
densest part of the route, and the router's detours there are not yet repaired, since no ECO round ran. The scan
enable's slew was repaired in the global-route hook on placement parasitics only, which saw none of these pins
over the limit.

The rtl and ir checks pass every item and failed only on their pending rows, which are removed. The rtl check notes
that 496 of its 51,200 compare points rest on 20,000 random cycles rather than a proof. The IR sum with the top's
recorded run of top-15 now holds (``scripts/check_ir_sum.py``)::

   PASS  VDD  2.664% = lane 0.601% + top 2.063% (at most 3%)
   PASS  VSS  2.279% = lane 0.740% + top 1.539% (at most 3%)

The run's figures are recorded in runs/signoff.csv and its verdict is::

   SIGNOFF FAIL cclm_lane (not signed off): 19 passed; failed: rtl, ir; open: size, routing, drc, lvs, slack,
   clocks, electrical

Not done, and next
------------------

No ECO round ran. Its detailed route on a route with 4,939 open violations was estimated at most of an hour, and
the session's time went to sign-off. The ECO script would repair the setup, the hold and the scan enable's slew and
buffer the scan ports. Its port buffering now takes inputs too, and a trial on this database without the route
buffered all five ports (d4ad518). The top
was not rebuilt on the new lane views.

The route itself is the next pass's work. Its second iteration removed five in six violations, so the router should
run uncapped from the start of a session. Before that, the memories' pin edges need room: the halo on the M4 pin
side of transpose B and of the neighbour memory (2 um today) or a partial placement blockage beside them, judged on
the router's first iteration, since the global route shows no overflow there. M6 still carries 3.3 mm of 619 mm.
