top-06: the top's clock tree on its own trunk
=============================================

The clock hooks of commit 3832bdd ran on the detailed placement of top-03, with the lane views of top-03: the
trunk up the spine, the builder on the taps, the gated nets and ``aclk``, the taps aligned, the memory and the
lanes on register leaves, the ``aclk`` chain, and the flow's repair. The run was made by hand in the steps of the
flow's clock tree stage, on a copy of the placement, because the flow's own results had been overwritten by a
restart from synthesis.

Tool's lines::

   clock: tap band with 666 sinks
   clock: tap south with 2087 sinks
   clock: tap north with 1180 sinks
   clock: trunk of 10 buffers, 126 nets for the builder
   clock: band tap 225.4 ps, 22 buffers
   clock: south tap 519.0 ps, 10 buffers
   clock: north tap 762.3 ps, 0 buffers
   clock: aclk 798.6 ps before clk, 33 buffers at its pin
   clock: mean arrival clk 874.6 ps, aclk 808.2 ps
   final |  2 | 629 | 116 | 42 | 44 | +0.0% | -313.294 | -88989.4 | -1169175.0 | 10637 | ...g_gated.u_gate/u_icg/SE
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 17316 endpoints with hold violations.

.. list-table::
   :header-rows: 1

   * - figure
     - builder's tree (top-04)
     - own trunk
   * - setup WNS before repair
     - -687.0 ps
     - -440.4 ps
   * - setup WNS after setup repair
     - not reached
     - -313.3 ps, 10,637 endpoints
   * - hold WNS before hold repair
     - -866.1 ps
     - -405.6 ps, 17,316 endpoints
   * - mean arrival of clk
     - 830.4 ps
     - 874.6 ps

The worst setup endpoints are the clock gates' test enables, which ``scan_en`` reaches from its pin with the flow
leaving it free, and the above-line memory's error counters. The hold misses follow from the same spread inside
each region: a region's clock gates and their gated branches still arrive apart from its ungated registers.

Hold repair stood at -376.2 ps after 1,590 buffers and was stopped after about five minutes, because it was not
converging: its worst endpoints are scan inputs between queue entries behind different clock gates. The tree
therefore has no hold figure after repair, and no database was kept.
What remains is to balance the clock gates inside each region (the gated branch is about 125 ps deep) and the
lanes' insertion delay, and then to let the flow route.
