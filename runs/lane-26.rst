lane-26: the lane laid out again with M5 straps every 2.7 um and a repair on global-route parasitics
=====================================================================================================

The lane was laid out again from the committed files of 4b3fd45 (the grid and the hook after global routing of
19149f8, with the port buffer named in 4b3fd45), on the sources of a478aa6, whose lane RTL is unchanged since
609bbc7. Synthesis gave the netlist of lane-25, byte for byte. Floorplan, placement and tree stage ran at 8
threads beside a CI run on a clean clone (52 minutes with synthesis), the global route and its hook at 8 threads
(28.5 minutes), and the detailed route at 14 threads on the machine alone.

Why
---

Two faults of lane-24 and lane-25 that the ECO round could not answer, since its route session does not fit the
machine's memory beside another job:

- Its IR check read 1.26% on VDD against the lane's 1.0% share, at clock cells on a rail end that one M5 strap fed
  from 4.9 um away (runs/lane-25).
- Its sign-off listed 65 pins over the 320 ps slew limit at SS, 30 register clock pins over 60 ps at TT and 7 scan
  ports without a buffer. The flow skipped every repair after global routing, so the slew repair had last seen the
  nets' placement estimates: the worst net, a scan enable branch of 69 loads, read 210 ps on its placement
  estimate, 400 ps on its global-route estimate and 420 ps routed. Read on lane-25's databases: the global-route
  estimate of every pin that routed over 320 ps was at least 282 ps.

Grid
----

A second set of M5 straps at the same 5.4 um pitch, offset by half of it, gives each net a strap every 2.7 um
(flow/cclm_lane/pdn.tcl). ``scripts/rail_ends.tcl``, which finds for each row end its nearest M2 via up to the
straps, read on lane-25's final database and lane-26's floorplan database:

.. list-table:: Rail ends and their nearest strap via, on the floorplan
   :header-rows: 1

   * - grid
     - row ends
     - more than 2 um from a via
     - farthest
   * - one set (lane-25)
     - 4,564
     - 2,506
     - 4.92 um (west ends beside the neighbour store's halo)
   * - two sets (lane-26)
     - 4,564
     - 1,364
     - 2.54 um (west ends beside a memory's halo at x = 73.98 um)

Under the same load per micron, the free end of a rail 2.5 um past its last via drops as much as the middle of a
rail between two vias 5 um apart, close to the interior of the old grid (5.4 um). Before the run, a session outside
the flow (not committed) took lane-25's tree-stage database, laid each grid on it and ran the global route with
the flow's layer adjustments at 4 threads: no overflow with either, 4.5% fewer M3 tracks and 6.1% fewer M5 tracks
with two sets, and 805,876 um against 798,578 um of wire.

Repair after global routing
---------------------------

flow/cclm_lane/post_global_route.tcl, on global-route parasitics, each step bounded: port buffers where the scan
stitch left ports on flops, the ECO round's clock driver repair (memory leaf drivers and leaves over 60 ps at SS to
BUFx24), the slew repair at a 10% margin, setup repair for up to 300 iterations and one hold pass.

::

   worst slack max -83.24          (before the hook, global-route estimate, SS)
   worst slack min -30.09
   eco: 7 ports buffered
   lane: 17 clock drivers to BUFx24_ASAP7_75t_L, 0 leaves split
   [INFO RSZ-0034] Found 22 slew violations.
   [INFO RSZ-0038] Inserted 43 buffers in 22 nets.
   [INFO RSZ-0094] Found 450 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 612 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 408 hold buffers.
   worst slack max -44.06          (after it)
   worst slack min 2.70
   lane: ports without a buffer after the repair: 0

The global route before the hook used 811,042 um with no overflow; after the hook's incremental route its
congestion report names two cells of the grid with an overflow of 1 each, in the transform's turn B.

Detailed route
--------------

The detailed route started at 16:29 at 14 threads. Its iterations, beside lane-25's:

.. list-table:: Router violations after each iteration
   :header-rows: 1

   * - iteration
     - lane-25
     - lane-26
     - lane-26 elapsed
   * - 0
     - 27,562
     - 32,024
     - 44 min 21 s (peak 38.4 GB, 610,810 um of wire)
   * - 1
     - 2,859
     - 4,117
     - 1 h 8 min 49 s (peak 44.6 GB)
   * - 2
     - 1,951
     - 2,941
     - 1 h 4 min 1 s
   * - 3
     - 77
     - 818 at 90% after 40 min 46 s
     - stopped at 20:18

::

   [INFO DRT-0199]   Number of violations = 2941.
   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0     62      0     78      0      6      0
   EOL                  0    137     32      0     43      0      9      0      0
   Metal Spacing       32     40    622      0     71      0     63      0      5
   Recheck             11    245    154      0     16      0      0      0      0
   Short                0     67    107      0     38      0      7      0      1
   eolKeepOut           0    756    132      0    168      0     39      0      0

The route was stopped in its fourth iteration (3 h 49 min after it started), so that the session's work could land
within its time; the flow's cap allows one more iteration after it. lane-26 therefore has no routed database, no
views and no sign-off. Its global-route database (``build/cclm_lane/groute.odb`` and
the flow's ``5_1_grt.odb``) is the starting point of the next route, which needs the machine to itself for its
44.6 GB.

The second strap set and the hook left the router more to mend than lane-25's route had: 16% more violations after
the first iteration and 44% and 51% more after the second and third, most of them on M2 and M3 (end-of-line
keep-outs on M2, spacing on M3). The straps' via stacks take tracks on those layers; whether they are the cause
has not been checked against the places of the markers. Whether the route still ends without a violation within
the flow's cap of iterations is not known.

.. image:: lane-26-groute.png
   :width: 50%

The lane after the global route and its hook (``make image`` on ``groute.odb``): the transform (pink) fills the
north, the scorer (dark red) and recon (brown) lie east of the luma and chroma memories on the west edge, the
downsampler, neighbour store and fit (green, lime, teal) along the south, and the port registers (lilac) at the
east edge, as in lane-25.
