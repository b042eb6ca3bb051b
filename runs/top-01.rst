top-01: channels closed, cells kept off the lanes, scan ends by the pins
========================================================================

The top RTL of commit 31cf705 went through ``make top-place`` on the same placeholder lane as top-00, with
three changes to the top's flow that top-00 and its global routing called for. Figures that involve the
lane are estimates on that placeholder.

.. image:: top-01-floorplan.png
   :width: 60%

The channels between the lanes of a side now carry placement blockages (red bars at mid-height), so the
top's cells stand only in the band and in the spine's two stations.

Channels
--------

Global routing of top-00 overflowed over ``u_lane0``, on wires from cells in the channel down to the band.
With the channels closed, the floorplan check counts the cells there, and global routing of the legalized
placement (5 congestion iterations, outside the flow) left one overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              607440        317323           52.24%             0 /  0 /  0
   M5              480004        201612           42.00%             0 /  0 /  0
   M7              339058        119736           35.31%             0 /  1 /  1
   Total          2664455        898757           33.73%             0 /  1 /  1

Cells on the lanes
------------------

With the channels closed, the gate's legalization stopped on repair buffers that timing-driven placement had
strung straight across ``u_lane2``, out of the legalizer's reach::

   [INFO DPL-0035]  place8474
   [ERROR DPL-0036] Detailed placement failed.

Turning off routability-driven placement left eight such cells. The hook after global placement now moves
every cell that lies on a macro or a blockage to the nearest free row (365 cells in this run), and the
legalization passes.

Scan chain ends
---------------

Chain 5 ended in the north station, so ``scan_out[5]`` missed its 360 ps budget across the die::

   scan_out[5] (output)                  524.00  713.23 -189.23 (VIOLATED)

Each chain now climbs the west half of its flops and comes back down the east half, and both of its ends
lie at its southern edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top-00
     - top-01
   * - cells in the channels
     - 1,662
     - 0
   * - global routing overflow (5 iterations)
     - 19,696
     - 1
   * - global route wire length
     - 610 mm
     - 600 mm
   * - setup WNS and TNS at SS, ideal clocks, placement parasitics
     - -241.7 ps, -7,626 ps
     - -88.2 ps, -2,612 ps
   * - hold WNS at FF
     - -5.0 ps
     - 3.7 ps
   * - cell area over the free rows
     - 61.5% (channels counted)
     - 67.1%
   * - floorplan check
     - 18 passed
     - 19 passed
   * - gate failures
     - 1
     - 1

The worst setup paths now end at the counters of the result queue for ``u_lane3`` (-88.2 ps). The gate's
one failure is still the unconstrained first stage of the core reset synchronizer, which top-00 traces to
the constraints. The floorplan check failed as it should on the swapped pin list and on the moved lane
of top-00, run again on this placement.

The early sign-off run on the legalized placement (``signoff run signoff/sefton_cclm.toml --early``, its
own ``--out``) passed the tap rule, the constraints and the exceptions::

   PASS  placement    2 of 2 items passed, 12 s
           note: only taps were judged, by the rows and by the 34695 of 34695 cells that lie on one
   PASS  constrained  12 of 12 items passed, 136 s
   SIGNOFF PARTIAL sefton_cclm (not signed off): 5 passed

It judged no path into or out of the lanes, since the sign-off configuration gives the lane no Liberty
view yet.

Not run: the IR drop, routing, the clock tree and flat timing. The lane is still the placeholder.
