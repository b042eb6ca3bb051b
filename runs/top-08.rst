top-08: the top's clock tree built by the flow below its trunk
===============================================================

The clock tree step ran on the detailed placement of top-07, with the placed lane's views (ideal clock, so the
lanes' insertion delay is zero here). Each row of the first table is one run of the step, the tree builder's
last. The scripts are those of commits 38be115 and a60ab9a (``trunk.tcl``, ``post_cts.tcl``, ``clock.tcl``).

Why the tree of top-06 took 875 ps
----------------------------------

The tree of top-06 was rebuilt on the new placement (taps by region, the builder on the taps, the clock gates'
outputs and ``aclk``, chains to align), and its lines read at the slow corner::

   3   23.3  154.2   79.1   79.1 ^ clk (in)
   1    8.2   25.0   55.8  135.0 ^ clock_trunk_0/Y (BUFx12_ASAP7_75t_L)
   3   21.6   20.2   20.4  189.9 ^ max_length12579/Y (BUFx16f_ASAP7_75t_SL)
   1   30.7   29.5   33.2  308.2 ^ clock_trunk_4/Y (BUFx12_ASAP7_75t_L)
   1    6.0   21.3   94.4  402.6 ^ clock_trunk_5/Y (BUFx12_ASAP7_75t_L)
   1   17.2   25.3   40.3  477.4 ^ clock_tap_north_registers/Y (BUFx12_ASAP7_75t_L)
   2    9.7   21.2   54.7  532.0 ^ clkbuf_0_clock_tap_north_registers/Y (BUFx12_ASAP7_75t_L)
  17   28.0   24.3   40.6  666.2 ^ clkbuf_leaf_49_clock_tap_north_registers/Y (BUFx12_ASAP7_75t_L)
   1   21.6  143.2  135.2 1562.5 ^ u_collect_coeff/g_lane_queue[3].u_queue/g_entry[7].g_gated.u_gate/u_icg/GCLK (ICGx2_ASAP7_75t_L)
  16   23.1   39.5   81.6 1644.1 ^ clkbuf_0_u_collect_coeff/g_lane_queue[3].u_queue/g_entry[7].g_gated.entry_clk/Y (BUFx12_ASAP7_75t_L)

Four things add up. The port's BUFx2 driver drove 60 um of wire to the first trunk buffer (79 ps). A trunk buffer
that fell on the memory's strip was moved off it, which left a 170 um hop (94 ps). Below each tap the builder's
H-tree over a tall station took five levels (about 240 ps), and below a clock gate the ICGx2 drove its branch's
root across the station (135 ps) before a tree of three more levels. The north station's gated registers thus
came last, at 793 ps with the taps chained to them, and every other group was delayed to match.

The tree as built now
---------------------

The trunk starts at the pin and crosses the memory in one hop from a BUFx24 on the last row below it. Below each
tap and each clock gate the flow builds the tree itself: groups of at most 16 sinks, cut across their longer side
or at a gap over 20 um, each under a BUFx12 leaf, the leaves under BUFx24 branches. Every gate is an ICGx4 and
drives a branch of its own. Each branch and each lane's pin buffer then gets a chain of BUFx12 that brings it to
the latest group, with the number of stages chosen by least squares over the slow and fast corners::

   clock: tap south_registers 1742 sinks at (159.1, 103.8) um
   clock: 122 gated branches, 944 buffers
   clock: round 0, target 511.6 ps slow and 353.5 ps fast (gate74_1_5), 1157 buffers, expected within -37.3 to 30.0 ps
   clock: round 1, target 511.6 ps slow and 353.5 ps fast (gate74_1_5), 61 buffers, expected within -33.6 to 27.6 ps
   clock: mean arrival clk 523.1 ps, aclk 473.6 ps, clk registers 499.3 to 541.6 ps, 90% within 508.4 to 536.0 ps
   clock: at the fast corner clk registers 318.3 to 358.7 ps, 90% within 321.6 to 348.3 ps

Three intermediate runs found the faults that the last one mends. With groups cut at their middle, a leaf served
registers of a lane 3 queue entry on both sides of the memory and stood 270 um from some of them (94.7 ps of
wire); hold then started at -224.0 ps, and hold repair stopped on its buffer limit::

   final |       0 |    8326 |            0 |    +0.4% | -207.942 | -6778.308 | u_collect_recon/g_lane_queue[3].u_queue/g_entry[1].entry_data[14]$_DFF_P_/SI
   [ERROR RSZ-0060] Max buffer count reached.

With the gap rule, hold started at -123.7 ps. The chains were sized at the slow corner alone, where a chain stage
costs 24 ps against 14 ps at the fast corner, while the gated branches' loaded stages scale by 3 to 4 times; at
the fast corner a gated register then arrived 125 ps before its chained neighbour on the scan chain. Aligning each
gate at both corners left -122.2 ps, because a gate whose registers lie on both sides of the memory was aligned by
its mean. Aligning each branch instead gave -74.2 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - builder's trees under the taps
     - own trees, gates aligned at SS
     - own trees, branches at both corners
   * - target (latest group, SS)
     - 792.6 ps
     - 505.0 ps
     - 511.6 ps
   * - mean arrival of clk at SS
     - 781.2 ps
     - 502.3 ps
     - 523.1 ps
   * - clk registers at SS
     - 416.1 to 924.3 ps
     - 371.5 to 575.2 ps
     - 499.3 to 541.6 ps
   * - clk registers at FF
     - not read
     - 246.6 to 393.0 ps
     - 318.3 to 358.7 ps
   * - setup WNS before repair
     - -954.1 ps (scan enables timed)
     - -198.1 ps
     - -221.8 ps
   * - hold WNS before repair
     - -389.5 ps
     - -123.7 ps
     - -74.2 ps

``scan_en`` is left free in the flow so that the shift paths get hold repair, and its setup to 13,000 scan and
clock gate enables had set the worst setup figures of top-06. The flow now cuts that setup after the tree and in
the ECO round, since functional timing holds ``scan_en`` at 0 and the shift clock has 10 ns.

Repair after the tree
---------------------

Repair after the tree
---------------------

The flow's repair follows the tree. Setup repair stood still for over 1,800 iterations on the worst endpoints,
a clock gate's enable and the long paths across the memory, so it now gets 300 iterations. With the lanes' hold
margin of 15 ps, 11,779 of the 13,000 scan inputs wanted a hold buffer, and hold repair stopped the step on its
buffer limit (``RSZ-0060``) after 8,440. The top's margin is now 5 ps, and the step goes on where the limit is
reached::

   final |      30 |     821 |       49 |      6 |    13 |    +0.0% | -122.270 |   -43143.2 |    -3027.0 |    111 | u_dispatch/u_luma_desc/g_entry\[1\].g_gated.u_gate/u_icg/ENA
   [INFO RSZ-0046] Found 8582 endpoints with hold violations.
   final |       0 |    8440 |            0 |    +0.4% | -53.479 | -3814.638 | u_dispatch/framing_errors[23]$_SDFF_PN0_/SI
   clock: repair stopped, RSZ-0060

Read afterwards on the saved database (placement parasitics, propagated clocks):

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - after repair
   * - setup WNS and TNS at SS
     - -221.8 ps
     - -124.3 ps, -3,214 ps
   * - hold WNS and TNS at FF
     - -74.2 ps
     - -53.2 ps, -3,483 ps
   * - hold buffers
     -
     - 8,440

The worst setup endpoints are clock gate enables, which must arrive before their gate's clock, about 140 ps ahead
of the registers (``u_dispatch/u_luma_desc/g_entry[1]`` -124.3 ps, the skid gates of ``u_recon_out`` and
``u_coeff_out``), then the above-line write across the memory (-100.3 ps) and the reconstructed chroma outputs
from the north queues of lane 3 (-78.4 ps). The worst hold endpoints are scan inputs in the band that follow an
AXI register on the chain. ``aclk``'s 18 chain stages bring it to ``clk`` at the slow corner (500 against 523 ps)
but cost 12.7 ps each at the fast corner, where the AXI registers then arrive at 267 ps and the band's registers
at 349 ps::

   12.8  129.0 ^ aclk_delay_9/Y (BUFx12_ASAP7_75t_L)
  18.2  266.6 ^ clkbuf_3_0__f_aclk/Y (BUFx12_ASAP7_75t_L)
   0.5  349.2 ^ u_dispatch/framing_errors[23]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
  -53.2   slack (VIOLATED)

Not done: ``aclk``'s chain is still sized at the slow corner alone, the clock gates are not moved toward their
registers (which would give their enables back part of the 140 ps), and the collector's queues of the north lanes
are not fenced south of the memory, where their outputs go. The lanes' insertion delay is zero in these views, so
the lanes' pins hang at the registers' arrival; with the routed lane's views they will set the target.
