top-02: the top on the placed lane of the trial outline
=======================================================

The lane of lane-04 is placed on its trial outline of 280 x 140 um. ``make top-lane-abstract`` wrote its
LEF and a slow-corner Liberty model from ``build/cclm_lane/placed.odb``, and the top of commit 043725d went
through ``make top-place`` on those views in place of the placeholder. The top's flow is that of top-01.

.. image:: top-02-floorplan.png
   :width: 100%

The outline follows the lane: 2 x 280 + 46 = 606.042 um wide and 322.110 um tall, a ratio of 0.531. The
floorplan check fails on it and passes everything else::

   FAIL  outline         606.042 x 322.110 um, 0.531:1
   PASS  channel cells   0 cells
   PASS  pin order       as pinlist.csv
   check_top_floorplan: 18 passed, 1 failed

The plan's two lanes a side and vertical spine give a ratio near 1.7 only with lanes near 72 x 140 um. A
lane of the trial's area turned tall, about 147 x 267 um, would give a top of about 339 x 577 um at 1.70.
Which of the lane's outline or the top's arrangement changes is a change of the architecture, and is left
to its review.

Lane model before the tree
--------------------------

The first model gave the lane's clock an insertion delay of 12.3 to 18.2 ns, the delay of its unbuffered
clock net at placement, and the top's timing read it as a 12 ns miss at every lane pin::

   timing_type : max_clock_tree_path;
   u_lane3/rst_n (cclm_lane)            -11841.88  290.15 -12132.03 (VIOLATED)

The lane's clock tree arcs are now left out of the model, so the top sees the lane's clock as ideal, like
its own before the tree. Global placement of this run was timing-driven on the first model.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - outline
     - 606.042 x 322.110 um, ratio 0.531 (planned 1.6 to 1.8)
   * - cells after synthesis
     - 33,858
   * - cell area after global placement
     - 7,629 um2, 33.9% of the free rows
   * - global placement overflow
     - 0.0993
   * - setup WNS and TNS at SS, ideal clocks, placement parasitics
     - -2,095.5 ps, -1,221,174 ps
   * - hold WNS at FF
     - 7.8 ps
   * - bumps
     - 120 VDD and 120 VSS, 3,808 feed points written to the sign-off configuration

The setup figures are those of a band 606 um wide: the worst paths run from the collector's order queue
and the result port's registers across it, over 2 ns. They say nothing about the planned top.

Not run: global routing of this placement, the IR drop, routing, the clock tree and flat timing. The
lane's model has the slow corner only and no clock tree, so the fast corner reads the slow view and the
lane pins' budgets are not judged here.
