Sefton-CCLM integration notes
=============================

``sefton_cclm`` is a hard block that abuts the luma pipeline on its south edge. All of its signal pins are on that edge, and its power comes from bumps over the block. It contains four instances of the hardened partition ``cclm_lane``. The block was planned at 190 x 322 um. Its outline follows the lane's, and the lane synthesizes to about four times its planned size, so the block is laid out at 329.1 x 539.5 um, which follows from the lane's freeze outline of 135.54 x 248.67 um and a spine of 58 um.

Pins
----

The pins leave the south edge from west to east in the order that the luma pipeline fixed: luma, chroma, coefficients, reconstructed chroma, result, control. Each bus is interleaved by sample, LSB first from the west. For a bus of ``S`` samples of ``B`` bits, the pin at position ``p`` from the west of the bus carries bit ``p / S`` of sample ``p mod S``. The handshake pins of a stream follow its data to the east (``first``, ``last``, ``valid``, ``ready``).

The pin list ``doc/pinlist.csv`` gives every pin with its position, group, direction, edge and layer. It is generated from the rule above by ``scripts/gen_pinlist.py`` and is never edited by hand. The floorplan places pins from the list, and a check holds the routed top to it. Stream pins alternate between M5 and M7 at 0.256 um in a window of about 110 um centred under the spine, and the control pins follow on M5.

Hand-off views
--------------

The Makefile builds the following views for both levels from a clean checkout. Each level's views are written under ``build/sefton_cclm`` or ``build/cclm_lane`` and are not kept in the repository, except the constraints.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - view
     - ``sefton_cclm``
     - ``cclm_lane``
   * - GDS
     - ``final.gds``, with the lane layouts merged
     - ``final.gds``
   * - LEF
     - ``abstract/sefton_cclm.lef``, for the parent
     - ``abstract/cclm_lane.lef``, used inside the top
   * - Liberty
     - ``abstract/sefton_cclm_slow.lib``, ``_typical.lib`` and ``_fast.lib``
     - ``abstract/cclm_lane_slow.lib``, ``_typical.lib`` and ``_fast.lib``
   * - netlist
     - ``final.v``, after scan insertion and routing
     - ``6_final.v`` of the flow's results, after scan insertion and routing
   * - SPEF
     - ``final.spef``
     - ``final.spef``
   * - SDC
     - ``sdc/sefton_cclm_func.sdc`` and ``sdc/sefton_cclm_scan_shift.sdc``
     - ``sdc/cclm_lane_func.sdc`` and ``sdc/cclm_lane_scan_shift.sdc``

The GDS, netlist and SPEF come from the routed database (``make top-final``, ``make final``). An ECO round that makes edits (``make top-eco``, ``make eco``) replaces the database and all three with its own. The lane's netlist stays among the flow's results, those of the variant ``eco`` after such a round. The LEF and Liberty are written from the final database and its SPEF (``make top-abstract``, ``make lane-abstract``), one corner a session at SS, TT and FF, because with several corners loaded every view gets the slow clock-to-output. They are written from the ``func`` constraints without the inputs' driving cell, which the model would count into every arc. The view at SS is also copied to ``sefton_cclm.lib`` and ``cclm_lane.lib``. ``make signoff`` runs each level's abstract target after its ECO round.

The lane abstract is one view used in both orientations. ``u_lane0`` and ``u_lane1`` are placed ``R0`` and ``u_lane2`` and ``u_lane3`` ``MY``, with their ports on the spine edge in both cases. The lane's port budgets are one set for all four placements, and flat timing over both levels on extracted parasitics proves that every port meets them in each placement.

Lane port budgets
-----------------

A lane port path runs from a register in the spine over the wire to a register in the lane, or back. Its budget is the part outside the lane, counted from the mean clock arrival at the lane's registers. The lane's own constraints hold the inside part to the rest of the period less the setup uncertainty, 909 - 25 = 884 ps. Every port is on ``clk``, and one set of budgets serves all four copies.

The budgets come from run flat-01, which timed the routed top with its four routed lanes on extracted parasitics and split every lane port path at the lane's edge. That top had the 46 um spine. On the 58 um spine every lane port is 6 um further from the spine's middle, which adds about 2 to 8 ps at SS to a port path. The outside parts below leave at least 31 ps to the budget, except for ``scan_in`` in ``func`` at ``u_lane0``, which had 8 ps left and must be timed again. For each group, the outside and inside parts of the worst copy at the slow corner leave room of 884 ps less both. The budget is the outside part plus half of that room, rounded down to 5 ps, so that both levels keep the same margin. The north copies' inputs need the most outside, up to 565 ps, and ``luma_in`` leaves the least room (67 ps), so its inside is held to 289 ps against the 253 ps measured.

A group holds the ports of one interface in one direction, so that a stream's credit is a group of its own. Every functional port has a hold budget of 0. In ``func`` the inputs reach the lane at least 2.7 ps after the mean clock arrival in every copy. The south copies' outputs reach the top's registers up to 116 ps early, which the top's hold repair makes up on its side, because padding inside the lane would delay every output of all four copies. In ``scan_shift`` the functional ports are budgeted at 4 ns of the 10 ns period. The scan ports have budgets of their own in both modes, derived in the next section.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - group
     - direction
     - outside (ps)
     - inside (ps)
   * - ``rst_n``
     - in
     - 300
     - 584
   * - ``luma_in``
     - in
     - 595
     - 289
   * - ``luma_in_credit``
     - out
     - 395
     - 489
   * - ``chroma_in``
     - in
     - 640
     - 244
   * - ``chroma_in_credit``
     - out
     - 385
     - 499
   * - ``coeff_out``
     - out
     - 390
     - 494
   * - ``coeff_out_credit``
     - in
     - 480
     - 404
   * - ``recon_out``
     - out
     - 390
     - 494
   * - ``recon_out_credit``
     - in
     - 455
     - 429
   * - ``result_out``
     - out
     - 410
     - 474
   * - ``result_out_credit``
     - in
     - 480
     - 404
   * - ``above_req``
     - out
     - 435
     - 449
   * - ``above_req_credit``
     - in
     - 470
     - 414
   * - ``above_rsp``
     - in
     - 550
     - 334

Scan port budgets
~~~~~~~~~~~~~~~~~

Chain ``k`` (``k`` = 0 to 3) enters ``u_lane0`` from the top's ``scan_in[k]`` pin, passes from each lane to the next through a lockup latch and leaves ``u_lane3`` for its end register ``scan_end[k]`` in the south band. The latch (``DLLx1``) stands beside the receiving lane's ``scan_in`` pin and is open while ``clk`` is low. It opens on the falling edge, half a period after the rising edge that the budgets count from, and closes on the next rising edge. The timer checks a scan flop's ``SI`` in ``func`` as well, although the scan ports carry no data there, so they have budgets in both modes.

Flat timing holds a ``scan_out`` that ends at a latch to the latch's closing edge. While the latch is open it passes the data on, and the time that it borrows reaches the next lane's ``scan_in`` with the data. A ``scan_in`` behind a latch therefore changes at the later of two times, the opening edge plus the latch's delay from clock to output, or the sending lane's data passing through the open latch.

The rule is that of the functional ports, the worst copy's outside part at SS plus half of the room that it leaves, rounded down to 5 ps. The outside parts come from the netlists and parasitics of run flat-02, and the inside parts from the routed lane of lane-15 on its own, which is what the lane's budgets bind. In the ``scan_shift`` sessions of flat-02 the timer stopped the clock at every clock gate, because it cannot resolve the gate's arc condition on the scan enable, and most scan ports had no timed path. Their figures were taken again with that condition removed from the gates' Liberty.

* ``scan_in`` in ``scan_shift``. The worst copy is ``u_lane2`` at 5,392.5 ps, made of the opening edge at 5,000 ps, the latch's clock 143.9 ps after the lane's mean arrival, 195.2 ps from the latch's clock to its output and 53.4 ps of wire inside the lane. The inside part is at most 247.9 ps (``scan_in[3]`` through its hold buffers), which leaves 4,334.6 ps of room, and the budget is 7,555 ps.
* ``scan_out`` in ``scan_shift``. The worst copy is ``u_lane3`` at 839.3 ps, a full-cycle path over 696 ps of wire into ``scan_end[3]``, whose clock arrives 191 ps before ``u_lane3``'s registers. Held to a latch's closing edge, a ``scan_out`` takes at most 512.7 ps (``u_lane1`` to the latch in front of ``u_lane2``). The inside part is at most 146.2 ps, which leaves 8,989.5 ps, and the budget is 5,330 ps.
* ``scan_in`` in ``func``. The latch opens at 454.5 ps. Through a port with an input buffer the receiving lane's ``scan_in`` changes 597 to 603 ps after the mean arrival in ``u_lane1`` and ``u_lane3``, whose latches are clocked with their registers, and 612 ps in ``u_lane0``, which is fed from the top's pin through the spine. With 247.9 ps inside, 24 ps of room is left, and the budget is 620 ps.
* ``scan_out`` in ``func``. The sending lane's data reaches the latch after it opens, so it passes the open latch, and the link between two lanes is one path from register to register that the next lane's ``scan_in`` figure carries whole. Held to the closing edge, a ``scan_out`` takes at most 512.7 ps. With 146.2 ps inside, 225.1 ps of room is left, and the budget is 625 ps.
* Hold. ``scan_in`` holds at 35 ps in both modes. ``u_lane0``'s ``scan_in`` arrives from the top's pins at least 72.6 ps after the mean arrival at FF, and the other copies' ``scan_in`` change only when a latch opens, half a period after the edge. The lane on its own misses hold on ``scan_in[1]`` by 7.0 ps at SS with a budget of 0, so 35 ps leaves about 30 ps to each level. ``scan_out`` holds at 0, because the latches and end registers take the sending lane's data at least 87 ps after their edge.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - ports
     - mode
     - setup outside (ps)
     - inside (ps)
     - hold outside (ps)
   * - ``scan_en``, ``scan_in``
     - ``func``
     - 620
     - 264
     - 35
   * - ``scan_out``
     - ``func``
     - 625
     - 259
     - 0
   * - ``scan_en``, ``scan_in``
     - ``scan_shift``
     - 7,555
     - 2,420
     - 35
   * - ``scan_out``
     - ``scan_shift``
     - 5,330
     - 4,645
     - 0

In ``func`` the rule leaves out three kinds of figure, whose paths are longer than the period today, so that no split can meet them. The top or the lane's ECO must change them. ``u_lane2``'s latches are clocked 143.9 ps after its registers, against 59 to 65 ps in the other copies, so its ``scan_in`` changes up to 684 ps after the edge through a buffered port. ``scan_in[0]`` and ``[1]`` have no buffer at the port yet, so the latch drives the lane's own wire, slowly, and they change 758 to 847 ps after the edge. ``u_lane3``'s ``scan_out`` into ``scan_end`` takes 742 to 839 ps, of which the wire takes 696 ps, so it stays above its budget even with the end register clocked with ``u_lane3``'s registers.

Clocks, resets and test
-----------------------

``aclk`` must be ``clk`` divided by two, and each of its rising edges must reach the ``aclk`` pin within 20 ps of the matching edge of ``clk`` at the ``clk`` pin, early or late, at every corner. In ``scan_shift`` both clocks run at 10 ns, with the same bound. Paths between the two clocks are timed as synchronous paths, so any skew between the pins comes off both their setup and their hold margin. They are the core's copies of the START and CLEAR toggles and its reads of the settings (``aclk`` to ``clk``), the AXI readies, which follow the core's ready, and the reads of core-side registers (``clk`` to ``aclk``), and the links of chains 4 and 5 between the top's ``clk`` and ``aclk`` registers, which are timed in both modes. In ``scan_shift`` the AXI inputs are timed against ``clk``, so their paths into ``aclk`` registers cross as well. Both modes' constraints add the 20 ps to the uncertainty of every path between the two clocks (45 ps for setup and 28 ps for hold), so that sign-off proves the bound. The skew that the top's own clock tree leaves between the two clocks is timed with propagated clocks and comes on top of it.

The bound is what the functional crossings absorb without hold cells. The copies of the toggles run from register to register, and after placement they had 31.5 ps of hold slack at FF with the clocks' own 8 ps, which leaves 11.5 ps with the skew. The scan links between the two clocks have less, and the flow's hold repair pads those that the skew takes below zero. The setup slack of the crossings, at least 185.9 ps at SS after placement, leaves ample room for the skew.

``rst_n`` and ``axi_rst_n`` are asynchronous inputs, each sampled by a two-flop synchronizer. The core reset must be held for at least 16 ``clk`` cycles and the AXI reset for at least 8 ``aclk`` cycles. The AXI master must share ``axi_rst_n``.

There are six scan chains (``scan_in[5:0]``, ``scan_out[5:0]``), enabled by ``scan_en``. Chains 0 to 3 pass through the four lanes in turn, with a lockup latch between lanes, and chains 4 and 5 hold the top's own flops. The chains invert as the scan cells do, and the scan shift simulation (``make scan-sim``) gives each chain's length and inversion from the netlist.

Rules on the sources
--------------------

The luma and chroma sources must meet the rules of the interface specification:

* Both send their blocks in the dispatch order of the specification, and both make the same choice at a picture join.
* Both share ``rst_n`` with the core and restart at the first beat of the same picture, with ``first``, after a core reset.
* Neither makes one stream wait for the other's beats of a later block.
* Downstream logic shares ``rst_n``, because an output block cut short by a core reset is not completed.

Software writes START for each picture, and again for the first picture after a core reset, before or while its sources send it.

Power
-----

The block has one supply pair. Each rail has its own bump grid of 40 um pitch, ``VSS`` offset from ``VDD`` by half a pitch each way, and each bump lands on the block as its pad footprint on M9. The block routes signals on M1 to M7 and uses M8 and M9 for power only. The static IR drop inside the block is held to 3% per rail, 1.0% in the lanes and 2.0% in the top, so the parent's own drop to the bumps comes on top of this.

Not signed off
--------------

None of the following is signed off yet:

* The RTL is frozen at ced6ddb, with the four changes since that the specification lists, and the lane's outline is fixed at 135.54 x 248.67 um, with ``SCORE_WIDTH`` at 4. The lane synthesizes to about 107,000 cells against 26,000 planned, and the top's own logic to about 34,000 against 12,000.
* The routed lanes since lane-15 are built against the lane port budgets, and flat timing has run against them on lane-16 in top-23 (run flat-03), where the lanes' outputs miss hold outside the lane. The scan port budgets rest on the figures of run flat-02, and its top was built before them.
* The lane has had one ECO round (run lane-17), whose route broke the corner spacing rule where its new wires meet the wires it held; the top has had none. Flat timing has not run on lane-17 in top-28.
* The IR drop is measured at sign-off: 0.63% on VDD inside the lane, and 2.13% at the lanes' pins in the top with each lane at its own 99.45 mW (run top-28). The memories' share rests on 3 mW for each lane memory and 8 mW for the above-line memory.
* The memories have a typical view only, so every timing figure that rests on them is an estimate.
* The top's LEF and Liberty have been written only from a placed top, whose clocks have no tree yet, and not from a routed one.

The throughput is measured at 599.8 cycles per pair on average by the sustained workload run of the lane testbench and 602.7 for the slowest lane by that of the top, with all four lanes busy, against the target of 640.
