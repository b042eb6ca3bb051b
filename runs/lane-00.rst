lane-00: flow bring-up on the lane's ports and memories
=======================================================

Before the lane RTL compiled, the flow was brought up on a netlist of 2,248 cells that held the lane's port
list, its seven memories and registers on every port. The netlist was built outside the repository and is not
kept. The run went from synthesis to global placement and decided three points of the flow.

Grid at the die edge
--------------------

With the core equal to the die, the grid generator dropped the vias of the bottom rail, and the supply check
then found the rows along the south edge unfed::

   [WARNING PDN-0195] Removing 877 via(s) between M1 and M2 at (56.1870 um, 0.0010 um) for VSS
   [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (43.5000 um, 0.0010 um) for VSS

The core now stands 0.54 um inside the die at the south and north edges and 0.432 um at the sides, and the
warning is gone.

Cells added after the grid
--------------------------

Port buffers and the buffers of timing-driven placement joined the design after the grid was built, so their
supply pins were on no net. The gate found 1,524 such pins::

   supply: input208/VDD is not on a POWER net
   gate: FAIL

The hook after global placement now runs ``global_connect``, and the gate passes.

Cells in the halos
------------------

Global placement put 95 cells inside the 2 um halos, because cut rows alone do not stop it::

   FAIL  halo            95 cells
     halo: 95 cells in macro halos, such as ['_0925_', '_1382_', '_1613_']

The floorplan now places a hard blockage over each halo, and the floorplan check reads the gate's legalized
copy of the placement. Both checks then passed, with four chains of 122, 122, 122 and 123 flops.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - rows with unfed rails
     - south edge
     - none
   * - supply pins off the grid
     - 1,524
     - 0
   * - cells in halos
     - 95
     - 0

Timing of this netlist was not judged, since it is not the design.
