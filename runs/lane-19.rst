lane-19: the lane's ECO round on lane-17, nearby held wires as obstructions
==========================================================================

The routed lane of lane-17 taken through the ECO stage at 7f7c995: the repair session
(``flow/cclm_lane/eco.tcl``), then route and check sessions (``flow/lib/eco_route.tcl``, ``eco_check.tcl``)
as the variant ``eco3``. The round stopped after its first route pass and check, and its result is the input
of lane-20.

The corner spacing against held wires
-------------------------------------

In lane-17's round every routed net was held as special wires, and sign-off found 77 corner spacings. Their nets
were compared with lane-16's database: for 54 of them one net's wire had changed in the round (27 nets) and the
other's had not (51 nets). Those 27 nets were routed again on lane-17's database in short runs at 4 threads, with
every other net held, in two ways, and the markers near the 54 places were read in a session of their own:

.. list-table:: The 27 nets routed again on lane-17 (markers within 1.5 um of the 54 places)
   :header-rows: 1

   * - held nets
     - router's violations after each iteration
     - corner spacings, new net against held net
   * - all as special wires (lane-17's way)
     - 209, 15, 3, 0
     - the same as lane-17's: the reports of the first five groups of places equal lane-17's byte for byte (the
       sixth was stopped for memory)
   * - the 51 partners as obstructions, the rest as special wires
     - 228, 24, 12, 0
     - 8 against the partners and 3 against special wires, of 54

So the router does not keep the corner spacing against special wires, and keeps it against obstructions all but
a few times. A check run in the route's own session found only 1 corner spacing after the first way, so a check
must read the routed database in a session of its own. A third way, the partners left as regular wires without
a global route, was stopped for memory before it routed.

The route now holds every routed net as before, but gives its shapes within a micron of a global route of the
nets to route as obstructions (``route_unrouted_nets``, 7f7c995). The round also takes only markers that name two
nets, as sign-off counts them: lane-17's own check report gives 170 such markers on 254 nets, where all its 1,510
markers named 528.

Repair and route
----------------

The repair was lane-18's (4 clock leaves split, 13 drivers upsized, 50 hold endpoints buffered, setup +0.1 ps and
hold +7.2 ps estimated) with 248 marker nets instead of 522::

   eco: 211 changed nets and 248 more to route again
   eco: 111659 routed nets held, 1326295 shapes as special wires and 1238092 as obstructions
   [INFO DRT-0267] cpu time = 01:24:30, elapsed time = 00:07:56, memory = 3367.61 (MB), peak = 3474.95 (MB)
   [INFO DRT-0199]   Number of violations = 853.
   [INFO DRT-0267] cpu time = 01:12:03, elapsed time = 00:08:32, memory = 33817.98 (MB), peak = 35594.14 (MB)
   [INFO DRT-0199]   Number of violations = 37.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 2.

The router took 18 minutes to 2 violations, then 25 minutes for 60 more iterations without a change; it now stops
after eight (eco_route.tcl). The session took 52 minutes at 11 threads, with a peak of 37.9 GB.

The check session read the routed database on its own::

   eco: 1269 markers in .../eco3/6_1_fill_check.rpt, 13 of them between two nets

The 13 are 4 corner spacings (two on M2 in the first corner turn, two on M4 near the Cr memory's pins), 6
end-of-line keep-outs and 1 end-of-line spacing at two places on M4 near the Cr memory's pins, and the 2 metal
spacings to VSS and VDD that lane-17 had (clock nets of both corner turns).

.. list-table:: The round's own figures (flow's extraction, SS and FF)
   :header-rows: 1

   * - figure
     - lane-17
     - lane-19, first route pass
   * - setup
     - -21.2 ps
     - -9.0 ps (``u_fit/chroma_s1``, the inverse engines)
   * - hold
     - -4.7 ps
     - -20.2 ps (9 endpoints, ``u_transform/u_vertical/hold_tag``)
   * - clock drivers over 60 ps at SS
     - 4
     - 3
   * - data drivers over 290 ps at SS
     - 13
     - 1
   * - markers between two nets (own check)
     - 170
     - 13

The hold misses are the sinks of the clock leaf that the repair split in two (lane-17's worst clock slew, at
``hold_tag[4]``). The new buffer stands at the centroid of the far half of the sinks and takes its input from the
leaf's input net, whose wire to it the repair timed without wire, so those registers are clocked later than it
estimated.

What followed
-------------

The second pass, which routes the 12 signal nets of the 13 markers again, was stopped after its global route, and
a second round (lane-20) was started on the first pass's database and extraction, with its check report as
input, so that the hold misses and the markers are repaired in one route. That round stopped at once on the
first leaf it split again, whose name ``<driver>_split`` the first round had taken (b3d2eb8 gives new cells
unused names). This run has no final report, GDS or sign-off of its own.
