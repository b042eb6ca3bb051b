lane-03: the landing checks on the committed lane
=================================================

``make ci`` ran on a clean clone at d6ccf9a with an empty home folder, as CI does. Synthesis gave 132,179
cells and 18,181 um2 (the transform 11,900 um2), a little less than lane-01. The flow then stopped at macro
placement on the planned outline::

   [INFO MPL-0062] Found fixed macro u_transform/u_transpose_b/u_macro.
   [ERROR MPL-0065] The movable cells do not fit in the macro placement area.

So the flow stops where it should, and the lane's placement, its floorplan check and its early sign-off
failed with it. The whole run took 776 s:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time (s)
   * - lane sign-off: lock, design, bench
     - pass
     - 25
   * - top sign-off: lock, design, bench
     - fail (two bench runs, both resets)
     - 57
   * - top synthesis
     - pass
     - 111
   * - top early sign-off
     - fail (lane instance with a parameter, fixed in f6f0dc9)
     - 2
   * - lane synthesis to global placement, gate
     - fail (MPL-0065)
     - 692
   * - lane floorplan check
     - fail (no database)
     - 0
   * - lane early sign-off
     - fail (no database)
     - 0

After f6f0dc9 the top's synthesis and early sign-off passed on a clean clone in 185 s (sdc 21 items,
constrained 12, exceptions 3). Not measured: a full run with a lane that fits, which adds its global placement,
the gate and the early run to the lane's 7-minute synthesis.
