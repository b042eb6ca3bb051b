lane-02: trial placement of the lane RTL on a wider outline
===========================================================

The lane of lane-01 does not fit its planned outline, so this run placed the same netlist on a trial outline
of 276 x 140 um, the planned height at 54% for the area that synthesis gave. The width is a trial value and is
not proposed for the top. Everything else is the committed floorplan: the memory column on the west edge,
transpose A beside it, transpose B on the north edge and the neighbour memory on the south edge, all ports on
the east edge. The run went through detailed placement with 4 threads (global placement 15 minutes).

.. image:: lane-02-place.png
   :width: 100%

Cells are coloured by unit: the transform (green) fills the north and west, the scorer (dark red) sits beside
the luma and chroma memories in the middle, the ports (lilac) along the east edge, and the downsampler, fit and
neighbour store (blue, pink, teal) along the south edge by the neighbour memory.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS at SS, ideal clocks
     - -75.3 ps
   * - setup TNS at SS
     - -10,109 ps, 432 endpoints
   * - hold WNS at FF, ideal clocks
     - -6.0 ps
   * - global placement overflow
     - 0.098
   * - cell area after placement
     - 20,239 um2 (53% of the trial core)
   * - SLVT share
     - 20.4%
   * - scan chains
     - 4 of 3,901 flops

The gate (constraints, endpoints, macros, supplies) and the floorplan check passed on the legalized global
placement. Every failing endpoint is in the transform:

.. list-table:: Failing setup endpoints at SS by unit
   :header-rows: 1

   * - unit
     - endpoints
     - worst slack (ps)
   * - ``u_transform/u_quant``
     - 135
     - -75.3
   * - ``u_transform/u_inverse_vertical``
     - 161
     - -58.8
   * - ``u_transform/u_inverse_horizontal``
     - 92
     - -34.6
   * - ``u_transform/u_dequant``
     - 26
     - -35.3
   * - ``u_transform/u_vertical``
     - 17
     - -34.9

The worst path starts at the transform's beat select and ends in the quantizer's first stage::

   Startpoint: u_transform/serial_quad[0]$_SDFFE_PN0P_
   Endpoint: u_transform/u_quant/stage1_rows[19]$_DFFE_PP_
       97.6 v u_transform/place30169/Y (BUFx6f_ASAP7_75t_L)      fanout 12
      297.0 ^ u_transform/place28727/Y (BUFx2_ASAP7_75t_L)       fanout 14
      ...   (select, then the product of the coefficient and the scale, 19 stages)
      929.5 ^ u_transform/u_quant/stage1_rows[20]$_DFFE_PP_/D
      -74.0   slack (VIOLATED)

The select takes 300 ps to fan out through four buffers before the multiply starts. The second group runs from
the inverse engine's ``product_beat`` to its odd accumulators (``odd_hold``, ``odd_acc``), 919 ps against 861.

Cause and fix
-------------

Both are RTL paths: the quantizer's multiply and the inverse engine's accumulation each take the whole cycle
after a high-fanout select. Registering the select (or duplicating it per accumulator group) and splitting the
quantizer's multiply from its rounding add would move both under the period. Placement cannot recover 75 ps
here; the target of the flow is a placed WNS within 45 ps of the period.

Not checked: the clock tree, routing and any figure after detailed placement; congestion beyond global
placement's own estimate; the planned outline, which this netlist cannot use.

Floorplan check on a bad input
------------------------------

The floorplan database of this run was copied with transpose B turned to R0 and one coefficient pin moved to
the north edge on M5. The check found both and failed (exit 1)::

   FAIL  memory transpose_b R0 at (38.81, 130.96)
   FAIL  port sides      534 signal ports
     memory transpose_b: u_transform/u_transpose_b/u_macro is R0 at (38.81, 130.96), planned R90 on the north edge
     port sides: 1 ports off the plan, such as ["coeff_out_data[0] on ['M5'] at (99.98, 139.93)"]
   check_floorplan: 11 passed, 5 failed

The other three failures of that run (halo, row halo, chains) come from reading a floorplan database, before
the chains are stitched and the cells legal.
