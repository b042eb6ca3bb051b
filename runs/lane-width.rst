lane-width: cells and cycles at each scoring width
===================================================

The lane was synthesized by the flow (``make synth``, slow corner, LVT, RVT and SLVT) at each allowed
``SCORE_WIDTH``, from the RTL of commit 1f275cd with only the package constant changed in a copy under
``build/``. The workload run of the lane testbench (``+test=workload +case=lane_row``) was built from the
same copy and gives the cycles per pair. Width 4 is the committed value, and its figures repeat those of
lane-04 exactly.

.. list-table::
   :header-rows: 1

   * - ``SCORE_WIDTH``
     - lane cells
     - scorer cells
     - cell area (um2)
     - pair cycles
     - testbench
   * - 2
     - 131,150
     - 13,227
     - 18,157
     - 1,111.9
     - pass
   * - 4
     - 131,375
     - 13,566
     - 18,224
     - 597.1
     - pass
   * - 8
     - 141,559
     - 23,308
     - 19,484
     - 476.5
     - pass

The width was to be the one whose lane comes nearest 26,000 cells. Every width is about five times over
that figure, because the transform does not depend on the width. Width 2 is nearer by 225 cells, which is
0.2% of the lane, while it takes 86% more cycles per pair and misses the goal of 640 cycles. Width 8 adds
about 10,000 cells for 20% fewer cycles, which the goal does not need. The width stays at 4.

Not checked: placement or timing at widths 2 and 8, and the mutant and top testbench runs at those widths.
