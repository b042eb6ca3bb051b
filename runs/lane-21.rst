lane-21: the lane rebuilt from its sources, stopped in its first route iteration
================================================================================

The build area was lost with the machine, so the lane was built again from the checkout at 89ac9d2: synthesis,
floorplan, placement and tree stage at 8 threads as in lane-16 (44.6 minutes), then global and detailed route at
14 threads. Synthesis gave 108,061 cells (108,054 in lane-15's netlist), so the netlist is not lane-16's to the
cell, and the run is a new placement.

Tree stage and global route
---------------------------

::

   clock: slow corner, registers 428.4 to 468.0 ps, 90% within 433.7 to 452.9 ps, 321 buffers added
   [INFO RSZ-0094] Found 16759 endpoints with setup violations.
        0* | ... | -405.411 | ... | u_ports/g_chroma_entry\[2\].u_gate/u_icg/SE
     final | ... | -208.979 | ... | u_transform/u_inverse_vertical/u_product_gate/u_icg/SE
   [INFO RSZ-0032] Inserted 4420 hold buffers.

The tree stage's repair times the lane with ``scan_en`` free, so that shift paths get hold repair, but did not cut
its setup. With its 620 ps input delay every scan flop's SE pin and every clock gate's SE pin missed setup at the
functional period, and the repair spent its passes there. It also swapped 17 clock buffers of the path to the
inverse vertical engine's clock gate to SLVT, which brought that gate's registers 94 ps ahead of the registers
that feed them. ``make timing`` on the tree stage and the global route:

.. list-table::
   :header-rows: 1

   * - stage
     - lane-16
     - lane-21
   * - tree stage, setup at SS
     - -17.8 ps
     - -145.6 ps (``u_transform/u_inverse_vertical/product_b[64]``), TNS -15.96 ns
   * - global route, setup at SS
     - -96.4 ps
     - -178.6 ps, TNS -34.0 ns
   * - global route wire, overflow
     - 802,412 um, 0
     - 813,075 um, 0 after 4 extra iterations

The worst path at the tree stage, launch and capture clock::

   463.6  clock network delay (propagated), live_pair (BUFx12_ASAP7_75t_L on the way)
   369.8  clock network delay (propagated), product_b[64] behind u_product_gate (BUFx12_ASAP7_75t_SL on the way)
   -145.6 slack (VIOLATED)

The detailed route had started before the global route's timing was read, and was stopped in its first iteration
(80% with 14,337 violations after 36 minutes, 34.5 GB), once the cause was found. The tree stage now cuts the setup
of ``scan_en`` as the ECO sessions and the top's tree stage do (2c16b4b). On this placement its repair then found
355 violating endpoints instead of 16,759, went from -110.1 to -17.4 ps, inserted 4,119 hold buffers, and left
every clock buffer at LVT. That tree stage is the input of lane-22.

Its placement is pictured in lane-22's record, which keeps it: ``make image`` on this run's global route gives the
same picture, since the tree stages differ only in buffers and the cells' colours are their units.

Not changed
-----------

Global placement is timing-driven and sees ``scan_en`` free too, with its setup uncut. Its worst slack read
-640 ps in both timing-driven iterations. The placed lane, timed afterwards with the placement stage's own
constraints and placement estimates, has its ten worst setup endpoints all at scan flops' SE pins fed from
``scan_en`` (-281 ps at SS, ``u_transform/u_dequant/product[2][13]`` the worst), so the placer's net weights
favour the scan enable tree. Global placement prints only its figure, so whether its -640 ps was the same path was
not shown. lane-22 keeps this placement; the cut in the placement stage came later (d6bed5d). CI's placement is
not timing-driven and does not show it, so it awaits the next full placement.
