lane-25: the lane rebuilt again on a slower machine, and the ECO route's obstructions by layer
============================================================================================

The build area did not survive onto this session's machine either, so the lane was built again from the committed
files of 9ae484c, with the sources of 609bbc7 (unchanged since) copied by ``make lane-pin``: synthesis, floorplan,
placement, tree stage and global route at 8 threads, then the detailed route at 14 threads, as in lane-23 and
lane-24. Every figure that both runs print is lane-24's: 3,582 hold buffers and 801,802 um after the global route,
the router's violations after each iteration (27,562, 2,859, 1,951, 77 and 0), and 600,754 um and 1,106,612 vias
after it.

.. list-table:: Elapsed time of the stages
   :header-rows: 1

   * - stage
     - lane-24
     - lane-25
   * - synthesis to placement, 8 threads
     - 16 min
     - 25 min, beside a CI run on a clean clone
   * - tree stage and global route, 8 threads
     - 18 min
     - 43 min
   * - detailed route, 14 threads
     - 1 h 38 min (first iteration 18 min 55 s)
     - 3 h 51 min (first iteration 51 min 48 s), peak 42.6 GB

::

   [INFO DRT-0199]   Number of violations = 27562.
   [INFO DRT-0267] cpu time = 10:08:10, elapsed time = 00:51:48, memory = 35680.68 (MB), peak = 38620.64 (MB)
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 39:51:36, elapsed time = 03:51:07, memory = 37845.34 (MB), peak = 42567.53 (MB)

This machine is of lane-23's speed (4 h 16 min for the same route). The route ended about five hours into the
session; ``make final`` then took 8 minutes and ``make lane-abstract`` 10, whose three sessions print lane-23's
worst slacks (setup -36.6 ps and hold -28.6 ps at SS on the views' port paths, hold -13.7 ps at FF). The ECO round,
the top and sign-off at both levels did not fit in what remained of the session. The layout is lane-24's, whose
sign-off stands in signoff/pending. The views' sessions, slow, typical and fast in turn::

   worst slack max -36.6
   worst slack min -28.6
   worst slack max 77.2
   worst slack min -8.7
   worst slack max 115.9
   worst slack min -13.7

.. image:: lane-25-route.png
   :width: 50%

The routed lane (``make image`` on the final database): the transform (pink) fills the north, the scorer (dark red)
and recon (brown) lie east of the luma and chroma memories on the west edge, the downsampler, neighbour store and
fit (green, lime, teal) along the south, and the port registers (lilac) at the east edge. The router left no
violation, so no marker is drawn.

ECO route: obstructions by layer
--------------------------------

lane-24's ECO round could not route: its route session gave the router 2,333,102 of the held wires' shapes as
obstructions, every shape within a micron of a guide of the nets to route on any layer, and the kernel stopped the
router past 49 GB. lane-19's session, with 1,238,092 obstructions, had peaked at 37.9 GB. The route session now
counts a shape as near only on the layer of the guide that it lies by, and a via when one of its metal layers is
near, since the spacing that the obstructions keep holds within a layer (flow/lib/eco.tcl, ``route_unrouted_nets``).

It has run only on the flow's sample design ``gcd``, routed here at one thread beside the lane's route: with the
wires of 17 of its signal nets removed, the session held 414 nets, gave 10,074 shapes as obstructions where the
previous rule gave 10,733, and the router's check found no violation after the route with either rule. On a block
as small as ``gcd`` the guides cover nearly every bin, so the figure says nothing of the lane's count; the round has
not run on the lane with it.
