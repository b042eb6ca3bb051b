lane-09: the freeze outline and the adder mapping
=================================================

The lane was synthesized four times from the RTL of 31de063, with one setting of the flow's arithmetic mapping
changed each time, and two of the netlists were placed on a new outline sized for 54% routed utilization. The
outline derivation stands in flow/cclm_lane/config.mk. The run keeps the flow's own mapping.

.. image:: lane-09-place.png
   :width: 40%

Outline
-------

The trial outline of 156.4 x 284 um had been sized from an area that counted the memories twice, and the lane
read 38.7% placed and 46.5% after global routing (lane-06, lane-08). The new outline of 135.54 x 248.67 um takes
the placed growth of lane-08 (1.080 times the synthesized cells) and the growth of 7.4% from placement to global
routing of lane-05 and lane-06, rounded up to 8.5% for the detailed route and the ECO. The top follows at
317.1 x 539.3 um (1.70:1).

Adder mapping
-------------

By default the flow passes Yosys a map that turns every adder into a Kogge-Stone prefix tree. ``SYNTH_OPERATIONS_ARGS``
replaces that map, so a value that adds nothing else (``-flatten``, already given at that step) removes it.

.. list-table:: Flow synthesis of the lane, hierarchical
   :header-rows: 1

   * - mapping
     - cells
     - area with memories (um2)
   * - flow default, Kogge-Stone map
     - 107,220
     - 15,885
   * - without the map
     - 104,554
     - 15,615
   * - ``-booth`` (Booth multipliers, without the map)
     - 105,818
     - 15,733
   * - ``-arith_tree`` (carry-save trees, without the map)
     - 108,415
     - 15,990

A first attempt at removing the map with a repeated ``-run coarse:fine`` stopped in Yosys
(``ERROR: Wide register cell type $sdffe is not supported``) and was not counted.

Placement
---------

The default and the netlist without the map were placed side by side on the new outline at 4 threads, with the
flow's repair after global placement. Ideal clocks, placement parasitics, setup at SS, hold at FF:

.. list-table::
   :header-rows: 1

   * - figure
     - Kogge-Stone map
     - without the map
   * - setup WNS
     - -26.0 ps
     - -112.8 ps
   * - setup TNS
     - -60.8 ps
     - -16,773.6 ps
   * - hold WNS
     - -7.7 ps
     - -7.3 ps
   * - placed cells (without taps)
     - 104,113
     - 103,878
   * - cell area with taps (um2)
     - 15,238
     - 15,159
   * - utilization
     - 50.9%
     - 50.7%

Without the map the inverse horizontal engine's eo products miss by up to 113 ps::

   Startpoint: u_transform/u_inverse_horizontal/product_eo[69]$_DFF_P_
   Endpoint: u_transform/u_inverse_horizontal/eo_acc[3][22]$_SDFF_PP0_
                            -112.8   slack (VIOLATED)

and placement repair buffers those paths, so that of the 2,666 cells saved in synthesis only 235 remain at
placement. With the map the worst path is an inverse horizontal output adder::

   Startpoint: u_transform/u_inverse_horizontal/eo_hold[0][10]$_DFF_P_
   Endpoint: u_transform/u_inverse_horizontal/out_data[12]$_DFF_P_
                             -26.0   slack (VIOLATED)

The lane therefore keeps the flow's mapping. As an attempt at the lane's size limit of 78,000 cells this one
failed: the mapping changes the count by 2.5% at most, and the saving does not survive timing repair.

Not run
-------

The Booth and carry-save netlists were not placed, since neither was smaller than the netlist without the map.
