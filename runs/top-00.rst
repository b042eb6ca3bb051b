top-00: first floorplan, grid and global placement of the top
==============================================================

The top RTL of commit 39383ff went through ``make top-place``: synthesis with the lanes as black boxes,
the floorplan, the pins from ``doc/pinlist.csv``, the grid, global placement with the scan stitch of
chains 4 and 5, and the gate, with 4 threads. No placed lane existed yet, so the lanes were read from a
private placeholder abstract of 72 x 140 um with 534 pins on M4 along its spine edge, its power pins on
M6 and a Liberty view of plain register timing. Figures that involve the lane are estimates on that
placeholder.

.. image:: top-00-floorplan.png
   :width: 60%

The picture shows the legalized placement: cells (grey) in the south band, in the spine's stations south
and north of the above-line memory and in the channels, the placement blockages beside the memory (red),
and the M9 bundles under the bump columns (orange). The pins run along the south edge under the spine.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - outline
     - 190.026 x 322.110 um, ratio 1.695
   * - channels between the lanes of a side
     - 10.000 um (limit 12)
   * - cells after synthesis
     - 33,872, of which 13,071 flops (estimate 12,000 cells)
   * - cell area after global placement
     - 7,311 um2, 61.5% of the top's rows
   * - utilization of the core (cells, taps and macros)
     - 82.9%
   * - global placement overflow
     - 0.0995
   * - routing congestion estimate of global placement
     - 1.159, 66% of tiles over capacity
   * - setup WNS and TNS at SS, ideal clocks, placement parasitics
     - -241.7 ps, -7,626 ps
   * - hold WNS at FF
     - -5.0 ps
   * - scan chains 4 and 5
     - 6,535 and 6,536 flops; 0 to 3 through the lanes in order
   * - floorplan check (``make top-check``)
     - 18 of 18 passed, pin order as the pin list (the check of cells in the channels came later)
   * - gate
     - 1 failure (an unconstrained endpoint)

The floorplan check on ``build/sefton_cclm/legal.odb`` printed, among its lines::

   PASS  pin names       542 pins
   PASS  pin sides       542 pins south
   PASS  pin order       as pinlist.csv
   PASS  stream window   107.0 um, +0.01 um off the spine's centre
   check_top_floorplan: 18 passed, 0 failed

It was shown to fail on a bad input twice. With the first and third pins of the list swapped::

   openroad -python -no_splash -exit scripts/check_top_floorplan.py --odb build/sefton_cclm/legal.odb \
     --pinlist build/top_flow/bad/pinlist_swapped.csv
   FAIL  pin order       as pinlist_swapped.csv
     pin order: 2 pins out of order, such as [('luma_in_data[20]', 'luma_in_data[10]'), ...]

and on a copy of the database with ``u_lane2`` in R0 and ``u_lane3`` raised by 4 um::

   FAIL  lane u_lane2    R0 at (118.026, 30.000)
   FAIL  channel 2-3     14.000 um

Both exited with 1.

Rail on the die edge
--------------------

With the core equal to the die, pdngen dropped the vias of the south rail, and the grid check stopped the
floorplan::

   [WARNING PDN-0195] Removing 5278 via(s) between M1 and M2 at (95.0130 um, 0.0010 um) for VSS
   [ERROR PSM-0069] Check connectivity failed on VSS.

The core now stands one row (0.27 um) inside the die at the south and north edges.

Lane read twice in synthesis
----------------------------

With both the lane's source and its Liberty view read, the front end gave each lane instance a parameter
that the Liberty cell lacks::

   ERROR: Module `cclm_lane' referenced in module `sefton_cclm' in cell `u_lane3' does not have a parameter named 'slot'.

When lane views exist, the top now reads the lane from its Liberty alone.

M9 straps under the pads
------------------------

Five M9 straps of 1.6 um at 3.6 um under each pad came out as three: pdngen dropped every strap within
about 2.4 um of another of the same net. The bundle is now four straps at 4.8 um, which span the 16 um pad.

Supplies of placement buffers
-----------------------------

Timing-driven placement added buffers after the grid, and the gate found 6,506 supply pins on no net::

   supply: u_south_station/place8922/VDD is not on a POWER net

The top's hook after global placement now runs ``global_connect``, and the gate found none.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - grid check
     - VSS open on the south rail
     - both nets whole
   * - M9 straps under each pad
     - 3
     - 4
   * - supply pins off the grid
     - 6,506
     - 0
   * - gate failures
     - 6,507
     - 1

Open points
-----------

The top is 2.8 times its estimate, mostly flops of the collector queues (four coefficient queues of 1,915
cells each) and the stations. Its rows are 61.5% full before the tree and repair, and global placement
could not bring its congestion estimate down to target. The band, the spine and the channels hold all of
the top's logic, and only M7 crosses the lanes, so the floorplan has little room left at this size.

Global routing of the legalized placement was tried outside the flow (5 congestion iterations, 4
threads, 2 minutes), to see whether the floorplan routes. It left 19,696 overflows, 15,949 of them on M3
and 3,741 on M5::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              607440        340488           56.05%             0 /  3 / 15949
   M5              480004        190895           39.77%             0 /  1 / 3741
   Total          2664448        919783           34.52%             2 /  5 / 19696

Almost all of them (11,413) are vertical, over ``u_lane0``, spread evenly from the band to the channel,
on nets of the south station and the coefficient collector. The placer had put 1,662 cells in the
channels between the lanes, and their wires to the band cross the lane, where only M7 is free. This is
taken up in top-01.

The gate's remaining failure is in the constraints::

   timing: Warning: There is 1 unconstrained endpoint.
     u_core_reset_sync/stage_n$_DFF_P_/D

``rst_n`` carries only its ``set_max_delay``. ``axi_rst_n`` passes the check only because the budget of
``axi_*`` also gives it the AXI input delay of 900 ps, and its first synchronizer stage then misses the
``set_max_delay`` by 28.6 ps.

The worst setup paths end at the counters of the collector's queues for ``u_lane1``, whose cells are
spread across the band. They were not repaired, since this run stops at global placement.

Not run: the IR drop, which needs the routed top and the workload's power; routing; the clock tree; flat
timing with the lanes. The scan chains 0 to 3 run through the lanes with no lockup latch between lanes,
which the specification asks for; the RTL has none yet. The lane's abstract was the placeholder, so the
outline, the lane pins and the lane's timing arcs are not the design's yet.
