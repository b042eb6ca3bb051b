top-10: the top's tree on lane views that carry the lane's clock tree
======================================================================

The clock tree step ran again on the detailed placement of top-07 (``build/sefton_cclm/placed.odb``), this time
on the views written from the lane's globally routed database, one corner a file, so that each lane's registers
follow its clock pin by the lane's own insertion delay. The flow ran in a work folder of its own with
``LANE_VIEWS`` named on the command line, from commit 59e3e23 with a working copy of ``post_cts.tcl`` that had
the per-corner insertion, the chains ahead of the taps and the chain of ``aclk``. Commit 0ae491e holds it with
the changes of top-11. Every figure that involves a lane is an estimate on those views.

The run changed the clock tree alone on the placement of top-07, whose picture is top-07-place.png, and top-11
keeps the tree that followed it, so this record has no picture of its own.

Lane insertion delay
--------------------

The views give the lane's ``clk`` pin a shortest and a longest clock path for each corner. The flow now reads the
view of each corner for that corner, where it had used the slow figure at both:

.. list-table::
   :header-rows: 1

   * - corner
     - shortest path
     - longest path
     - insertion taken (midpoint)
   * - slow
     - 272.7 ps
     - 442.5 ps
     - 357.6 ps
   * - fast
     - 169.6 ps
     - 284.8 ps
     - 227.2 ps

Timed at the slow corner on the lane's globally routed database, from which the views were written, the
shortest paths end at the read clocks of the original chroma and luma memories (``u_cb_memory``,
``u_cr_memory``, ``g_luma[1].u_memory``, 276 to 288 ps) and the longest at the registers of the transform's first
corner turn (``u_transform/u_turn_a``, 434 to 436 ps). Neither is a port register. The port registers of
``u_ports``, which the spine's stations talk to, lie between them:

.. list-table::
   :header-rows: 1

   * - lane port registers
     - count
     - clock arrival at the slow corner
     - mean
   * - behind the inputs
     - 222
     - 358.6 to 396.3 ps
     - 367.2 ps
   * - ahead of the outputs
     - 298
     - 359.2 to 376.8 ps
     - 364.7 ps

The midpoint of the two arcs, 357.6 ps, is thus within 10 ps of the port registers, and it is the figure that
the flow aligns the stations to.

The tree
--------

The lanes now set the target. A north lane's pin is reached at about 394 ps at the slow corner, and its
registers follow at 752 ps, where the top's latest group had stood at 512 ps::

   clock: lane insertion delay 357.6 ps slow, 227.2 ps fast
   clock: 0 u_lane1         757.9 ps slow,  498.1 ps fast,  0 stages
   clock: round 0, target 757.9 ps slow and 498.1 ps fast (u_lane1), 1056 buffers, expected within -37.7 to 28.4 ps

Every top register thus needs 250 ps more than in top-08. Chains on each of the 183 branches would have taken
about 3,000 buffers, so the stages that all groups of a tap share now stand ahead of the tap (24 ahead of the
band's register tap, 20 ahead of the south station's), and a branch keeps only its own remainder. The first
round placed 1,056 buffers and the second 158.

``aclk`` is brought to ``clk`` at both corners. Stages stacked at the pin cost 22.2 ps at the slow corner and
13.4 ps at the fast one, while a BUFx12 driving 140 um of wire costs 77.5 and 55.6 ps, because wire delay is the
same at both corners. These figures were measured on the tree database of top-08. The chain is the mix of the
two that meets both corners, here 2 hops and 24 stacked stages, and the second round found nothing left::

   clock: 0 aclk 686.5 ps slow, 433.1 ps fast before clk, 2 hops and 24 stacked stages
   clock: 1 aclk -0.5 ps slow, -1.7 ps fast before clk, 0 hops and 0 stacked stages
   clock: mean arrival clk 766.9 ps, aclk 767.4 ps, clk registers 394.0 to 786.7 ps, 90% within 753.9 to 780.2 ps
   clock: at the fast corner clk 479.3 ps, aclk 481.0 ps, clk registers 251.1 to 505.6 ps, 90% within 467.4 to 493.5 ps

The lowest figures of both lines are the lanes' pins, which the register list includes.

Timing
------

Read on the saved database with placement parasitics (``flow/lib/report_timing.tcl``):

.. list-table::
   :header-rows: 1

   * - figure
     - top-08 (ideal lane views)
     - top-10
   * - setup WNS before repair
     - -221.8 ps
     - -244.7 ps
   * - hold WNS before repair
     - -74.2 ps
     - -68.6 ps
   * - setup WNS and TNS after repair
     - -124.3 ps, -3,214 ps
     - -136.2 ps, -11,431 ps
   * - hold WNS and TNS after repair
     - -53.2 ps, -3,483 ps
     - -41.1 ps, -13,342 ps
   * - hold buffers
     - 8,440 (limit)
     - 8,439 (limit)
   * - worst ``aclk`` hold
     - -53.2 ps
     - -30.0 ps

Two faults of the tree set the worst figures.

The only clock gate of the band region has a tap of its own, and its 25 stacked stages cost 24 ps each at the
slow corner but 12.9 ps at the fast one. Its gated registers (``u_dispatch/u_luma_desc/g_entry[1]``) then arrive
at 441 ps at the fast corner, while their neighbours on the scan chain under the south station's gates arrive at
512 ps. The two paths part at the first trunk buffer, so the derates count on both of them in full::

   12.9  380.2 ^ clock_align_clock_tap_band_gates_1_0/Y (BUFx12_ASAP7_75t_L)
    0.9  441.3 ^ u_dispatch/u_luma_desc/g_entry[1].entry_data[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    1.0  511.8 ^ u_dispatch/u_luma_desc/g_entry[3].entry_data[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -2.4  517.4   clock reconvergence pessimism
  -41.1   slack (VIOLATED)

A gated branch's own chain stood behind its clock gate, so a gate whose branches needed many stages was clocked
early. The skid gate of ``u_recon_out`` had its clock at 1,331 ps and its registers at about 1,620 ps, so its
enable lost the difference::

   2.6 1331.1 ^ u_recon_out/g_gated.u_skid_gate/u_icg/CLK (ICGx4_ASAP7_75t_L)
 -136.2   slack (VIOLATED)

The next setup endpoints are the reconstructed chroma outputs fed from the queues of ``u_lane3`` north of the
memory (-133.6 ps), which carry 230 ps of wire to the band. Both faults are mended in top-11, and this tree was
not routed.
