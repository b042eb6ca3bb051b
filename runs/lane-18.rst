lane-18: the lane's second ECO round, on lane-17
================================================

The routed lane of lane-17 taken through the ECO stage at 5a68295 (three sessions:
``flow/cclm_lane/eco.tcl``, ``flow/lib/eco_route.tcl``, ``flow/lib/eco_check.tcl``), then the flow's final report
and GDS merge as the variant ``eco2``, the views one corner a run, and the full sign-off.

Why lane-17's new wires broke the corner spacing
------------------------------------------------

Lane-17's round held every routed net as special wires for its route, and sign-off then found 93 routing
markers. Looked up in lane-17's database, 70 of the 77 corner spacings are between a net that the round routed
(one with a global route, which only those nets keep) and a held net; the other 7 name nets whose names the
lookup did not resolve. A typical one, on M3 at (28.467, 65.940) um::

   routed again  clknet_5_13_0_clk_regs      wire 28440 65955 28458 66069, via VIA34 28440 65947 28458 65981
   held          clock_balance_0_140_0_net   wire 28476 65520 28494 65934, via VIA23 28476 65911 28494 65939

The two line ends stand on neighbouring tracks (36 nm apart) and overlap by 8 nm, so their corners are 19.7 nm
apart against the rule's 20. The router checked its new wires against the special wires without this rule; its
own report had 7 violations.

Three ways of keeping the other nets' wires were tried on lane-17's database, each in a run of its own:

.. list-table:: Routing with the unchanged nets kept, on lane-17 (8 threads)
   :header-rows: 1

   * - method
     - result
   * - every other net ``dont_touch``, regular wires
     - first iteration at 10% after 5.6 min and 14.4 GB, as slow as routing every net; stopped
   * - routed lane as it is, single-step route in the DRC ripup mode
     - each pass ended at once with nothing done (the router keeps no markers from the database), 5,609 of
       5,609 sampled nets unchanged
   * - marker nets without wires, single-step route in the incremental ripup mode
     - 10% after 7.3 min and 14.7 GB with 0 violations; stopped to run the round with it

The round now routes this way (``route_unrouted_nets``): one pass in the incremental mode, which routes the nets
without wires among the others' regular wires, so that every rule holds between them, then passes in the DRC
mode with rising costs, which route again only the nets at a marker. Every fiftieth routed net is compared
before and after.

The round's own check and its memory
------------------------------------

The round checks its input and its result with the router's checker (``check_routing``). Over the whole lane in
one call it took 44.5 GB and the kernel stopped it, so it runs in eight strips that overlap by a micron (nine
minutes and 27 GB in all). On lane-17 it reported 1,510 markers on 528 nets (1,011 end-of-line keep-outs, 253 metal
spacings, 140 corner spacings, 82 end-of-line spacings, 22 minimum widths, 2 shorts), where sign-off, which
checks the same database in its own tiles, found 93. The round routes all 528 nets again.

A first attempt ran the check, the repair and the route in one session. The memory that the checker took was
not given back, and the route's first pass added about 2.5 GB for each tenth of the lane: at half the pass the
session held 44 GB of 47, and it was stopped. The round is now three sessions: repair, route, and check with
the extraction and the figures after it. This run gave the repair session lane-17's check report instead of
checking again (``ECO_INPUT_DRC``).

Repair
------

The repair session timed lane-17 on its own extraction as sign-off had::

   eco: before, setup -21.2 ps, hold -4.7 ps
   eco: 0 clock drivers to BUFx24_ASAP7_75t_L, 4 leaves to split
   eco: 13 drivers over 290.0 ps to upsize
   eco: 528 nets in the input's violations
   [INFO RSZ-0051] Resized 6 instances: 0 up, 0 up match, 0 down, 6 VT
   [INFO RSZ-0043] Swapped pins on 21 instances.
   eco: 50 hold endpoints buffered with HB1xp67_ASAP7_75t_R, 1 left for their setup slack, worst hold now 7.2 ps
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco: 211 changed nets and 522 more to route again

The four clock leaves over 60 ps at SS were all BUFx24 already (lane-17's worst, 83.8 ps at
``u_transform/u_vertical/hold_tag[4]``, behind a leaf of 11 sinks), so each was split in two, a second BUFx24
taking the farther half of its sinks. The 13 slow drivers, eight of them the scan flops that feed transpose A's
scan inputs (SDFHx1, 280 to 407 ps at SS), took the next drive of their cell. Setup repair reached +0.1 ps on the
22 endpoints that missed, estimated with the changed nets' wires left out.

Route
-----

The route session routed the 733 nets alone at 11 threads, after a first attempt beside the top's route
(runs/top-29) that the kernel stopped for memory at 28 GB, with the top's session paused by the watchdog::

   [INFO DRT-0267] cpu time = 01:36:08, elapsed time = 00:13:31, memory = 1700.21 (MB)   (pin access)
   [INFO DRT-0199]   Number of violations = 2699.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6
   CutSpcTbl            0      0      0      0     56      0     17      0      0
   EOL                  0      3      0      9      0     13      0      3      0
   Metal Spacing      570   1034      0     51      0     60      0     59      3
   Recheck              0     40      0     40      0     12      0      0      0
   Short                0     89      7    231      0    150      0     46      1
   eolKeepOut           0     57      0     55      0     75      0     18      0
   [INFO DRT-0267] cpu time = 10:47:37, elapsed time = 01:09:37, memory = 36509.94 (MB), peak = 39657.82 (MB)

The incremental pass took 70 minutes and 39.7 GB, as long as one of the router's own first iterations over the
whole lane, and left 2,699 violations, 1,604 of them spacings on M1 and M2. Its wire length was 590,464 um
against lane-17's 603,891 um. The first DRC pass then ran at 6.5 minutes a tenth, since the markers are spread
over the whole lane. It was stopped at 20% of that pass, with no time left in the session for the passes after
it, and wrote no database, so no check, extraction or sign-off of lane-18 exists.

What this leaves
----------------

Neither way of routing a few hundred nets on the routed lane has worked: the held route is fast (31 minutes) but
blind to the corner spacing against the held wires, and the incremental mode keeps the other nets as regular
wires but visits every part of the lane (70 minutes and 2,699 violations for 733 nets). The cause of the incremental pass's M1 and M2
spacings has not been read from its markers. The products in build/cclm_lane are still lane-17's, and the
repaired database of this round is kept in the work folder for a route of its own. There is no layout picture,
since the round wrote no routed database.
