lane-01: first synthesis of the lane RTL
========================================

The lane RTL, as it stood just before its commit 1ea8ef9, synthesized at the slow corner, hierarchically, to 141,441 cells and 19,102 um2, of which
1,732 um2 are the seven memories and 4,579 um2 are registers (about 15,700 flops). The plan allows 26,000
cells and 3,718 um2 of cells. On the planned core of 71.1 x 138.8 um the design would stand at 193%, so it
cannot be placed there, and the lane's outline cannot be fixed from this netlist.

.. list-table:: Area by unit, from the synthesis report (um2, with submodules)
   :header-rows: 1

   * - unit
     - area
   * - ``cclm_transform``
     - 12,200
   * - of which ``cclm_idct16`` (two)
     - 4,511
   * - of which ``cclm_dct16`` (two)
     - 3,586
   * - of which ``cclm_corner_turn`` (two)
     - 1,608
   * - of which ``cclm_quant``, ``cclm_dequant``
     - 1,551
   * - ``cclm_score``
     - 1,967
   * - ``cclm_lane_ports``
     - 1,190
   * - ``cclm_neighbor`` (with its memory)
     - 819
   * - ``cclm_downsample``
     - 659
   * - ``cclm_recon``
     - 503
   * - ``cclm_fit``
     - 472
   * - ``cclm_lane_ctrl``
     - 148

The transform alone is three times the planned cell area of the whole lane. Each of its four 16-point
engines takes 1,500 to 2,300 um2, of which about a fifth is registers, so most of it is the adders and constant
products of the engines. Reducing it is a matter for the RTL. Until then the lane's placement runs on a wider
trial outline (lane-02), only to read its paths.
