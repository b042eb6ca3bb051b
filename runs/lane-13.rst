lane-13: placement with one site of padding, and the router's first iteration
==============================================================================

lane-12 placed the lane at a target density of 0.62 on a core whose standard-cell area was 50% used, which left
the south-east corner empty, and the router's first iteration then left 27,180 violations, two thirds of them on M2
and M3 (end-of-line keep-outs, rechecks and shorts between abutting cells). This run tested the fix that lane-12
proposed: placement from the same floorplan (31de063, the pinned sources of lane-09) with one site of padding on
each side of every cell at global and detailed placement and a target density of 0.64, just above the padded 60%
(8769304). Tree, global route and detailed route followed at 8 threads, the router uncapped.

.. image:: lane-13-place.png
   :width: 40%

The picture is the detailed placement, cells coloured by unit (the transform in light green). The cells now cover the
whole core, the south-east corner included.

Placement, tree and global route
--------------------------------

The global placer raised its target to 0.66 for timing and ended at an overflow of 0.10 in 13 minutes. Legalization
moved cells by 0.3 um on average (3.1 um at most). The padding lengthened the wires::

   [INFO GPL-0023] Placement target density:       0.6400
   [INFO GPL-0110] Timing-driven: new target density: 0.66357887
   legalized HPWL         489176.3 u      (delta HPWL 6 %)

.. list-table::
   :header-rows: 1

   * - figure
     - lane-10 (density 0.62)
     - lane-13 (padding 1, density 0.64)
   * - setup WNS after the tree's repair
     - -9.9 ps
     - -74.0 ps
   * - hold buffers inserted by the tree stage
     - 6,329 (stopped at -52.3 ps)
     - 11,328 (stopped at -94.2 ps, ``u_transform/u_inverse_horizontal/hold_quad[1]/SI``)
   * - cells after the tree, area, utilization
     - 119,185, 16,716 um2, 54.9%
     - 119,535, 16,750 um2, 55.0%
   * - global route wire, overflow
     - 770.8 mm, 0
     - 834.4 mm, 0
   * - M2 / M3 global-route usage
     - 50.9% / 54.4%
     - 56.7% / 60.1%

The tree's skew did not change with the placement. Before any repair, with ``scan_en`` free, 3,351 endpoints missed
hold, two thirds of them scan inputs, where neighbours on a chain sit on gated and ungated branches whose arrivals
differ by up to 150 ps (lane-10). A trial build with ``-balance_levels`` gave the same tree to the picosecond.

Router
------

The router's first iteration ran 1.5 times slower than lane-12's and was stopped at 80% after an hour, because the
running count showed that the padding had not changed what the router faces::

   lane-12   Completing 80% with 14565 violations.   elapsed time = 00:38:48, memory = 32079.91 (MB).
   lane-13   Completing 80% with 13908 violations.   elapsed time = 00:59:59, memory = 32170.05 (MB).

.. list-table:: Running count of the first iteration, 8 threads
   :header-rows: 1

   * - progress
     - lane-12 violations, time
     - lane-13 violations, time
   * - 30%
     - 5,815, 7.2 min
     - 5,410, 11.8 min
   * - 60%
     - 9,699, 24.9 min
     - 9,251, 37.0 min
   * - 80%
     - 14,565, 38.8 min
     - 13,908, 60.0 min

Part of the lower speed came from the machine: the top's router (top-14), two tree trials and a CI run shared it
for most of the hour, while lane-12 had only the top's router beside it. The count fell by 5% at most, which is
far from what a route that converges within a session needs.

Diagnosis
---------

Spreading the cells and keeping gaps between them did not remove the router's violations, so their cause is not the
local packing of the placement. What remains is the amount of work itself: 119,500 cells, 411,700 pins and 834 mm of
wire on a 135 x 249 um core, and the tree's extra thousands of hold buffers. A rerun of ``detailed_route`` on a
routed database starts again from the global route (tried on a small block), so a route cannot be carried from one
session to the next. The next pass therefore needs fewer cells for the router: the tree balanced so that hold repair
adds hundreds of buffers and not 11,000, and the router run alone at the start of a session.

The padding cost 64 ps of setup after the tree for 5% fewer violations, so the flow goes back to lane-12's unpadded
placement at 0.62.

Not done
--------

No routed database, so no GDS, extraction, views or sign-off from this run; the lane's products are still those of
lane-12.
