lane-04: placement of the lane after the transform's select and multiply fixes
===============================================================================

The lane RTL of commit f8a0648 (the transform as of ec44e72, the downsampler as of 642890b) went through
``make place LEVEL=cclm_lane`` with 4 threads: synthesis at the slow corner, the trial outline of 280 x 140 um
from fdb366f, macro placement by the floorplan script, the grid, the scan swap, timing-driven global placement
with the four-chain stitch, repair and detailed placement. The whole run took 50 minutes.

.. image:: lane-04-place.png
   :width: 100%

The transform (green) still fills most of the core. The memory column stands on the west edge with transpose A
beside it, transpose B on the north edge and the neighbour memory on the south edge.

Cause and fix
-------------

In lane-02 every failing endpoint was in the transform, behind high-fanout selects in front of the quantizer's
multiply and the inverse engines' accumulators. The selects now shift or are decoded a cycle early (226770a),
and the dequantizer's multiply takes two stages (ec44e72). The worst path is now inside the inverse vertical
engine, from its quad select to an output sum, with the adder depth of the 25-bit accumulate left::

   Startpoint: u_transform/u_inverse_vertical/quad_select[2]$_SDFFCE_PN0P_
   Endpoint: u_transform/u_inverse_vertical/sum[72]$_DFFE_PP_
     24.77  832.47 v u_transform/u_inverse_vertical/place15848/Y (BUFx2_ASAP7_75t_L)
     30.91  863.38 ^ u_transform/u_inverse_vertical/_19235_/Y (XOR2x2_ASAP7_75t_SL)
     17.43  880.81 ^ u_transform/u_inverse_vertical/_19237_/Y (AO21x1_ASAP7_75t_SL)
      0.03  880.84 ^ u_transform/u_inverse_vertical/sum[72]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
            -25.37   slack (VIOLATED)

The worst hold path runs from ``scan_in[2]`` to a port register (-6.1 ps), before any hold repair.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lane-02 (1ea8ef9)
     - lane-04 (f8a0648)
   * - synthesized cells, macros included
     - 141,441
     - 131,375
   * - setup WNS at SS after detailed placement, ideal clocks
     - -75.3 ps
     - -25.4 ps
   * - setup TNS at SS
     - -10,109 ps
     - -407 ps
   * - hold WNS at FF
     - -6.0 ps
     - -6.1 ps
   * - cell area after detailed placement
     - 20,239 um2
     - 19,153 um2
   * - SLVT share of the synthesized cells
     - not recorded
     - 25.1%

The placed WNS is within the trial target of 45 ps of the period. Not checked by this run: the clock tree,
routing, and any figure after detailed placement. The outline is a trial one, because the lane is about five
times its planned size (review table row F6).
