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

Sign-off
--------

The next session found the build area in place and ran ``signoff run signoff/cclm_lane.toml -j 6 --record`` on
lane-25's final database, beside the top's synthesis and route, in 66 minutes. Every check reads as on lane-24's
layout::

   SIGNOFF OPEN cclm_lane (not signed off): 23 passed; open: size, ir, slack, clocks, electrical; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

   fail cells: 1.0028e+05 cells (at most 78000), buffers and ties aside; 52000 planned
   fail slew/func/SS: 65 pins over; worst u_transform/u_turn_a/g_tile[2].g_row[2].g_column[2].u_gate/u_icg/SE 0.42 ns (at most 0.32)
   fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[3], scan_out[0], scan_out[1] and 2 more
   fail setup/func/SS: -0.036644 ns (at least 0), u_transform/turn_b_info[7]$_DFF_P_/QN to u_transform/u_transpose_b/u_macro/wdata_in[29]; 108 of 33082 endpoints miss
   fail hold/func/FF: -0.013714 ns (at least 0), u_transform/u_transpose_a/read_data[11]$_DFF_P_/QN to u_transform/u_vertical/late[27]$_DFF_P_/D; 15 of 33082 endpoints miss
   fail slew/func/TT: 89.747 ps (at most 60), u_transform/u_vertical/late[80]$_DFF_P_/CLK; 30 of 16150 pins over
   fail drop/VDD: 1.2569 % (at most 1), 8.8 mV at clkbuf_leaf_339_clk_regs (40.392, 27.27)
   fail drop/VSS: 1.0756 % (at most 1), 7.53 mV at clkbuf_leaf_339_clk_regs (40.392, 27.54)

The verdict is OPEN where lane-24's was FAIL because signoff/pending now lists the ir row and no longer the routing
and lvs rows that nothing failed under; the figures are the same.
The routing and lvs checks pass, and the deck ran on 73 of the die's 364 windows without a violation.

Where the lane's IR drop comes from
-----------------------------------

The ir check's own grid solution (its node voltages and branch currents, kept in the sign-off folder) shows a
local fault, not a weak grid: the average drop on VDD is 0.26 mV against 8.8 mV at the worst node, and only 11
nodes of the lane drop more than 5 mV, all on one rail at y = 27.27 um between x = 39.26 and 42.58 um. That rail
segment starts at the east side of the neighbour store's halo. The lane's grid takes the M1 and M2 rails up to its
M5 straps at a pitch of 5.4 um (x = 44.124, 49.524 and so on here), and the strap at x = 38.724 stops at the
memory's halo, so the 4.9 um of rail west of x = 44.124 is fed from its east end alone. Four clock cells sit at
that free end (``clkbuf_leaf_339_clk_regs``, ``clkbuf_leaf_340_clk_regs``, ``clkload191`` and
``clock_balance_0_131_0``), and the M1 and M2 rails together carry 85 uA westward at x = 42.5 um and 54 uA at
x = 40.3 um, which drops 4.6 mV between x = 42.66 and 40.39 um alone. The next worst nodes, 4.2 mV, are of the same kind: row ends at the lane's
east edge (x = 135.05 um), east of the last strap. lane-22 passed and lane-17 read 0.63% because no clock cell sat
at such an end.

The cure lies in the grid, not the clock tree: every row end beside a memory's halo or the lane's edge needs a
strap or a ring within about a micron, for instance a ring of the memory grid on M5 that the rails connect to.
That changes the lane's floorplan and needs the lane laid out again; it has not been tried.

The ECO round's repair session was tried once more on a copy of lane-25's final database, at 4 threads beside the
top's detailed route, in a memory group capped at 16 GB so that it could not take the top's memory. The cap stopped
it while the router read the 1,125,882 guides, so the repair session alone needs more than 16 GB; the round still
needs the machine to itself, and has not run.
