top-13: the tree aligned on clock wire estimated per direction
================================================================

.. image:: top-13-groute.png
   :width: 40%

The picture is the globally routed top of this run (``make top-image`` on its ``5_1_grt.odb``, with
``LANE_VIEWS=build/h3/lane_views_grt``).

On the global route of top-11 a hop of the band's chain cost 45 ps at the fast corner against the 38.9 ps that
aligned it. The flow estimates clock wire on M5 alone, while global routing takes the band's horizontal hops on
M4, whose resistance is 5% and whose capacitance is 10% higher. Timed on the tree database of top-11 with the
clock wire estimated on M4 across and M5 up (``set_wire_rc -clock -layers {M4 M5}``), the same stages come close
to their route:

.. list-table::
   :header-rows: 1

   * - stage at the fast corner (late)
     - estimate on M5
     - estimate on M4 and M5
     - global route
   * - first wire, trunk to the band's chain
     - 75.8 ps
     - 80.3 ps
     - 83.4 ps
   * - a hop of the band's chain
     - 41.2 ps
     - 44.2 ps
     - 44.8 ps
   * - clock of ``u_dispatch/picture_qp[4]``
     - 566.9 ps
     - 593.8 ps
     - 617.8 ps

The tree step then ran again with that estimate, from the same placement and with the scripts of commit
0ae491e otherwise::

   clock: round 1, target 852.1 ps slow and 573.0 ps fast (band_registers_1_3), 217 buffers, expected within -39.7 to 33.6 ps
   clock: 0 aclk 778.1 ps slow, 503.7 ps fast before clk, 5 hops and 17 stacked stages
   clock: 1 aclk -72.5 ps slow, -71.7 ps fast before clk, 0 hops and 0 stacked stages
   clock: mean arrival clk 859.2 ps, aclk 931.7 ps, clk registers 499.3 to 881.6 ps, 90% within 846.0 to 874.0 ps
   clock: at the fast corner clk 550.3 ps, aclk 622.0 ps, clk registers 314.0 to 584.8 ps, 90% within 530.3 to 573.2 ps

The ``clk`` groups came out as before, about 40 ps later, but the ``aclk`` chain overshot by 72 ps at both
corners. Its hop figures (77.5 and 55.6 ps) were measured on M5, its hops run across the band on M4, and the
second round can only add stages. The AXI registers then came 72 ps after their neighbours on the scan chain,
and hold repair ran into its buffer limit:

.. list-table::
   :header-rows: 1

   * - figure after the tree and its repair
     - top-11
     - top-13
   * - setup WNS
     - -114.4 ps
     - -187.1 ps
   * - hold WNS
     - -60.3 ps
     - -122.0 ps (``u_axi_regs/axi_rdata[10]``)
   * - hold buffers
     - 7,223
     - 8,436 (limit)
   * - setup and hold WNS on the global route
     - -175.1 ps, -92.6 ps
     - -158.3 ps, -78.4 ps

Global routing of this tree has no overflow either (671.0 mm of wire). On its parasitics setup reads -158.3 ps
and hold -78.4 ps, against -175.1 and -92.6 ps for top-11, but the hold TNS is -38,129 ps against -24,871 ps,
and the south stations now miss hold behind the south lanes' outputs by up to 39.8 ps (3.8 ps in top-11). The
tree of top-11 stays the flow's, and the scripts were set back to it. Two things are needed before the
estimate per direction can be used: hop figures measured on the layer that each hop is routed on, and a second
round that can also shorten a chain that the first made too long.
