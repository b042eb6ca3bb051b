ir-01: the lane's static drop at the west memory column
=======================================================

Sign-off read 1.38% on VDD and 1.32% on VSS on the routed lane of lane-12, against the lane's share of 1.0%, at
transpose A and luma ping in the west memory column::

   fail drop/VDD: 1.3797 % (at most 1), 9.66 mV at u_transform/u_transpose_a/u_macro (4.612, 188.928)
   fail drop/VSS: 1.3203 % (at most 1), 9.24 mV at g_luma[0].u_memory/u_macro (4.612, 50.112)

Diagnosis
---------

Sign-off gives each memory 9.05 mW (6.05 mW from its Liberty model and the 3 mW that the configuration adds), fed in
at the memory's centre on each M4 rail, and holds the M6 pins at the supply. Its current files were combined with
the grid's resistances from ``write_pg_spice``, and a small solve of the memory part of the grid matched sign-off's
voltage at all seven memories to within 0.01 mV. A 64x64 memory has 18 M4 rails a net, 0.096 um wide, and the lane's
M5 straps crossed it only twice a net, 1.7 and 3.7 um from its centre, each through a two-cut V4 of 5.9 ohm.

.. list-table:: Drop at transpose A on VDD, by level, weighted by current
   :header-rows: 1

   * - level
     - drop
     - share
   * - M4 rails
     - 4.52 mV
     - 47%
   * - V4
     - 2.24 mV
     - 23%
   * - M5
     - 2.03 mV
     - 21%
   * - V5
     - 0.86 mV
     - 9%

Fix
---

The upright memories' macro grid gets its own M5 straps at 1.8 um pitch with M4-M5 and M5-M6 connections, five strap
pairs across each memory, and the turned neighbour memory, which only M6 reaches, gets one more M6 pair across its
middle (a70d665). The straps block 3.2 mm more of M5, all over the memory column, and 1.7 mm more of M6.

The fix was measured by rebuilding the grid on a copy of the routed lane of lane-12: its supply wires and pins were
deleted, the old and the new grid scripts were run with ``pdngen``, and ``signoff run --only ir`` read each copy
through a configuration that differed from signoff/cclm_lane.toml only in its database. The old grid rebuilt this
way matched lane-12's shape for shape and gave the same figures.

.. list-table::
   :header-rows: 1

   * - net
     - lane-12
     - old grid rebuilt
     - new grid
   * - VDD
     - 1.3797%, transpose A
     - 1.3797%, transpose A
     - 0.6713%, a clock buffer at the east edge
   * - VSS
     - 1.3203%, luma ping
     - 1.3203%, luma ping
     - 0.6616%, the same cell

Every memory reads 0.64% or less on the new grid. The signal wires of the copy were left as routed, and two M5
segments overlap the new straps, which does not change the drop. The new grid has not been through the flow's
floorplan stage in a full pass or through the DRC deck, so the routed lane of lane-12 keeps its 1.38% until the next
pass.
