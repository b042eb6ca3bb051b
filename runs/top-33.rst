top-33: the top on lane-25's routed views, its ECO round and sign-off
=====================================================================

The build area was kept from the previous session, with lane-25's final database and the views that
``make lane-abstract`` wrote from it (the layout of lane-24). ``make top-final NUM_CORES=8`` took the top from
synthesis (RTL of 0545a8d, flow of fc13391) to its final database beside the lane's sign-off, in 2 h 10 min on this
machine (lane-23's speed): synthesis to placement 15 min, the tree stage 11 min, the global route 13 min, the
detailed route 1 h 15 min and the final stage 8 min.

Every figure that top-32 printed came out the same: the tree stage's aclk 8.9 ps (slow) and 13.9 ps (fast) before
clk, mean arrival clk 770.6 ps and aclk 786.0 ps at SS, three hold buffers in its repair, 615,671 um of global
route with no overflow, and the router's violations after each iteration::

   [INFO DRT-0199]   Number of violations = 15585.      (then 1887, 1090, 36, 3, 3 and 0)
   [INFO DRT-0267] cpu time = 08:36:16, elapsed time = 01:14:45, memory = 21036.27 (MB), peak = 23722.83 (MB)
   Total wire length = 530229 um.
   Total number of vias = 461536.

ECO round
---------

``make top-eco NUM_CORES=8`` ran alone on the machine. Its repair session read what top-32's had read (setup -65.5
ps at ``u_coeff_out/out_data[16]``, hold -14.4 ps), buffered the seven ports ``axi_bresp[0]``, ``axi_rresp[0]``
and ``scan_out[0]`` to ``scan_out[4]``, put 94 delay cells ahead of hold endpoints and 30 hold buffers more, and
estimated setup -16.6 ps and hold +5.0 ps on the 695 changed nets. The route session then held 39,915 routed nets
(408,785 shapes as special wires) and gave the router 890,930 shapes as obstructions, on the guides' own layers
(2615369). Its first iteration peaked at 28.6 GB; the router's fifth iteration took it to 43.2 GB, and the route
ended after 40 min 51 s with 25 violations (3,740, 162, 92, 49, 49, 25, 25 and 25 after each iteration). top-32's
session, with obstructions of every layer, had stood at about 44.6 GB in the same iterations, so the change saves
little on the top; on the lane, whose session passed 49 GB, it has still not run.

The check session then reads the routed database with its own extraction. Its passes, as the make target runs
them (up to three, each routing again both nets of every marker between two nets):

.. list-table:: ECO round of top-33, check session after each route (flow's extraction)
   :header-rows: 1

   * - after
     - setup (ps)
     - hold (ps)
     - markers between two nets
     - drivers over 290 ps
     - clock drivers over 60 ps
   * - repair session, before
     - -65.5
     - -14.4
     -
     - 206
     -
   * - first route
     - -7.0
     - +4.5
     - 105 (of 453 markers)
     - 169
     - 2
   * - second route (139 nets again)
     - -53.1
     - -18.9
     - 10 (of 337)
     - 169
     - 2
   * - third route (13 nets again)
     - -53.1
     - -18.9
     - 1
     - 166
     - 2

The round ends ``eco: FAIL`` and ``make top-eco`` exits with an error, but the target copies its database, GDS,
SPEF and netlist in place of the routed top's before its last test, so what sign-off read below is the round's
third route. The second route lost 46 ps of setup at the recon collector's queue of lane 3: at
``u_collect_recon/g_lane_queue[3].u_queue/count[2]`` the arrival stayed within 3 ps (1,602.5 and 1,599.6 ps) while
the required time fell from 1,601.6 to 1,546.5 ps, so that register's clock now comes about 55 ps earlier. Hold
moved to the above-line memory's address and write data (-18.9 ps at ``u_above_line/u_ram/u_macro/addr_in[3]``).
The markers of the first check name clock nets among others (``clock_leaf_south_registers_70_net`` beside a queue
net of lane 0), and the second route took both nets of every such marker again; which rerouted net moved the queue's
clock was not traced. A round that keeps the first route's figures would stop after it, or route again only the
signal net of a marker that names a clock net; neither has been written.

Sign-off
--------

``make top-signoff NUM_CORES=6`` (every check but the DRC deck, ``--out build/signoff/sefton_cclm.full``) ran on
the ECO database, with ``make top-abstract`` beside it, in 47 minutes::

   SIGNOFF FAIL sefton_cclm (not signed off): 18 passed; failed: routing, lvs, parasitics, electrical; open: equiv,
   rtl, ir, slack, clocks, levels; not applicable: antenna; not run: frozen, drc, rebuilt, faults, record

Its electrical failure is the pending row that nothing fails under any more. The rest finds the ECO round's route
incomplete::

   FAIL  parasitics   0 of 3 items passed
         fail SS: 116 of 40636 loaded nets have no or partial parasitics (unrouted or open?): above_rsp_data\[13\], coeff_payload\[409\], ...
   FAIL  lvs          5 of 7 items passed
         fail shorts: 1 shorts: the inside of scan_lockup_chain3_lane3 to u_south_station/_0147_
         fail opens: 116 of 40666 nets open: u_axi_regs/_0078_ (u_axi_regs/height[5]$_SDFFE_PN0P_/QN on M1 at 203.591 24.264 um does not reach u_axi_regs/_0747_/A), ...
   FAIL  routing      4 of 6 items passed
         fail rules/Short/M2: 2 in .../routing/violations.txt: inst:scan_lockup_chain3_lane3 and u_south_station/_0147_ at 188.731 417.537 um, ...

The top's detailed route before the round ended with no violation, so the 116 open nets and the short come from
the round. Its check session counts only the router's markers between two nets, and so passed over them: a net
that the round left open is no marker. Which of its three routes opened them was not traced; the nets in the
list are of every kind (port nets, placement buffers, the register block), not only the 139 and 13 nets routed
again. Until the round's route is mended, the top's sign-off stands on a broken database, and its other figures
are given for what they are:

.. list-table:: Sign-off of top-33's ECO database (flow's extraction where the parasitics exist)
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -53.1 ps at SS (12 endpoints, the recon collector's queue of lane 3), hold -18.9 ps at FF (43
       endpoints, the above-line memory's address and write data), -7.6 ps at TT
   * - electrical
     - passes: the seven ports buffered and no pin over the slew limit, so its pending row is removed
   * - clocks
     - port register skew passes (82.0 ps on top-28); register clock slew 69.0 ps at TT on 4 pins at the lockup
       latches
   * - ir
     - VDD 2.12% at ``u_lane1``'s pins against 2.0%; VSS within its share
   * - equiv, rtl
     - the lanes' 12 scan inputs behind the lockup latches, as on top-28; rtl leaves 168 registers undecided
   * - power, gatesim, size, placement, structure, grid, crossings, bench, corners, coverage, macros,
       exceptions, constrained, sdc
     - pass
   * - levels
     - open: the lane's own sign-off (lane-25) is not passed

.. image:: top-33-route.png
   :width: 40%

The top's ECO database (``make top-image``), with the four lanes drawn as their abstracts on either side of the
spine and the above-line memory in the spine.

Where the round's open nets came from
-------------------------------------

Read in a later session from the round's own databases (``build/top_flow/results/asap7/sefton_cclm/eco``), with
OpenROAD sessions that count nets and guides; no route ran for it on the top. The round's last database holds 116
signal nets with two or more pins and no wire, and they are sign-off's 116: its SPEF has no ``*D_NET`` for them.
None of them has a global-route guide, and the database that the third route started from held the same 116
without wires or guides, beside 40,491 routed nets that had lost their guides and 22 that kept them.

The route session makes every routed net special to hold it, and cleared its guides, since the router would take
a special net's guides for a net of its own. The detailed router routes no net without guides. The second pass
removed the wires of both nets of each marker of the first check, so each net that the first route had held lost
its wire with no guide left to route it by, and stayed open through the second and third routes. The marker nets
were of every kind, which is why the open nets are port nets, placement buffers and register-block nets.

Nineteen of the 116 are clock nets: 14 leaves, two branches, a gated clock, an alignment buffer's net and
``net9916``, driven by ``wire9918`` on the clock path of ``u_collect_recon/g_lane_queue[3].u_queue/count[2]``.
Timed without its wire, that register's clock arrived about 55 ps early, which accounts for the second check's
-53.1 ps setup.

The check of the short: the router's checker reported it as two ``Short`` markers between
``u_south_station/_0147_`` and the instance ``scan_lockup_chain3_lane3``. A marker that names one net and a cell was
not counted by the round's check; with it counted, the last check reads 3 markers instead of 1.

The mend (d3476cb) gives each held net its guides back with its wire, counts
open nets and shorts to cells in the check, routes again only the signal net of a marker that names a clock net,
and copies the round's database only where the check keeps it. It was run on the flow's sample design ``gcd``: with
every 25th signal net unrouted and routed by the session, then 22 nets unrouted again (17 that the first session
held and 5 that it routed) and routed by a second session, the second session left 17 nets without a wire before
the mend and none after it. On top-33's round database and reports the new counts read 116 open nets and 3
markers, so its check would have written ``keep: no`` and left the routed top in place. The round has not run again
on the top.
