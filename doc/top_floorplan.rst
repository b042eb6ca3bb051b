Top-level floorplan and power grid
==================================

The top ``sefton_cclm`` is built by ``flow/sefton_cclm/``. Its outline follows from the lane's abstract, its macros and pins are placed by query, and its power grid runs from the bumps on M9 down to the lanes' M6 pins and the top's own rails. The regions and the plan behind them are given in the specification's Floorplan and Power sections. This document gives the figures as built.

Outline
-------

The outline is computed by ``flow/sefton_cclm/outline.py`` from the ``SIZE`` of ``cclm_lane`` in the lane's LEF, so it follows the lane whenever the lane is resized. The width is two lanes and the spine, the height the south band, two lanes, the channel between them and the north margin, each rounded up to whole placement sites (0.054 um) and rows (0.27 um).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - quantity
     - rule
     - 135.54 x 248.67 um lane
   * - width
     - 2 x lane + spine (58 um)
     - 329.130 um
   * - height
     - band (30 um) + 2 x lane + channel (10 um) + margin (2 um)
     - 539.460 um
   * - ratio
     - height / width
     - 1.639
   * - core
     - die less three rows at the south edge and one at the north edge
     - y 0.810 to 539.190 um

The lane is tall, with its ports on its 248.67 um east edge, so that two lanes a side keep the top near 1.7:1. With a lane of width w and height h, the top is 2w + 58 wide and 2h + 42 tall, and a ratio of 1.7 would need h = 1.7w + 28.3. The lane's outline was fixed at RTL freeze for a spine of 46 um (ratio 1.701), and the wider spine of review row F16 brings the ratio to 1.639. The earlier trial lane of 280 x 140 um gave a top of 606 x 322 um, a ratio of 0.531.

The spine is 58 um wide so that the strips beside the above-line memory hold rows. The memory is 20.33 um wide, and each strip between its 2 um halo and a lane's 2 um halo is (58 - 20.33) / 2 - 4 = 14.84 um, 14.796 um of rows once cut to whole sites, above the 14 um that the tap rule needs. At 46 um the strips were 8.8 um and held no cells.

The core keeps one row clear of the north edge, because pdngen drops the vias of a rail that lies on the die edge, which leaves that rail and its row's cells off the grid. At the south edge it keeps three rows clear: pdngen stops each M5 strap short of the M5 pins on that edge, and in the control pins' stretch the VDD straps began at y 1.023 um, so the VDD rail at 0.54 um had no via from x 189 to 238 um and the cells on it drew their current along the rail from its ends. The trunk's first buffers stood there, at the ``clk`` pin, and the rail dropped 4.11% (top-26, sign-off's ir check). From y 0.81 um the core's first two rails, VSS at 0.81 um and VDD at 1.08 um, have a via at every strap.

Macros
------

.. list-table::
   :header-rows: 1
   :widths: 20 14 33 33

   * - instance
     - orientation
     - lower left (um)
     - rule
   * - ``u_lane0``
     - R0
     - (0, 30.000)
     - west edge, on the band
   * - ``u_lane1``
     - R0
     - (0, 288.672)
     - west edge, one channel above ``u_lane0``
   * - ``u_lane2``
     - MY
     - (193.590, 30.000)
     - east edge, on the band
   * - ``u_lane3``
     - MY
     - (193.590, 288.672)
     - east edge, one channel above ``u_lane2``
   * - above-line memory
     - MY
     - (154.400, 200.400)
     - centred in the spine and on the channel, pins facing east

Every macro is moved up by less than one M4 pitch (0.048 um) so that its pin centres lie on the top's M4 tracks. The mirrored lanes keep their pins on the same M4 tracks as the west lanes, because MY changes x only. The channel between the two lanes of a side is 10.002 um, against the limit of 12 um.

Rows are cut 2 um around every macro. The strips between the memory's halo and the lanes' halos (14.796 um of rows beside the memory, except across the channels' height) hold cells, so the spine's cells stand beside the memory as well as in the stations south (y 30 to 198.4 um) and north (y 369.0 to 537.3 um) of it. The channels between the lanes of a side carry placement blockages. A cell there reaches the spine only through the channel's own 10 um, and its wires to the band cross a lane, where only M7 is free. Across the channels' height the floorplan removes every row. Outside the spine their taps and end caps would stand on the blockages, and the detailed placer's check rejects them. In the spine the gap keeps the boundary between the south and north stations' clock regions, at the middle of the channel, off the rows, so that no two neighbouring flops hang on the taps of different stations.

The memory's control and address pins lie at its north end (y 341 to 365 um), its write data in the middle and its read data at the south end (y 201 to 268 um), all on its east edge.

Pins
----

``flow/sefton_cclm/pins.tcl`` reads ``doc/pinlist.csv`` and places every pin on the south edge in the listed order, on the listed layer. Stream pins follow each other at four M7 tracks (0.256 um), alternating between M5 and M7, in a window centred on the die's middle, which is the spine's middle. Each pin is set on the nearest track of its own layer, which moves an M5 pin by up to 0.024 um and never changes the order. The control pins follow east of the window on M5 at four M5 tracks (0.192 um). Pins are 0.5 um long and the layer's minimum width.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - pins
     - count
     - from x (um)
     - to x (um)
   * - streams
     - 419
     - 111.084
     - 218.076
   * - control
     - 123
     - 218.316
     - 241.740

Power grid
----------

One supply pair runs from the bumps to every rail. Straps are given as width and pitch for one net, with ``VSS`` offset from ``VDD`` as stated.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 14 50

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - role
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails of the top's rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - band, spine and channels, and over the memory, whose M4 pins it joins
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - band, spine and channels
   * - M7
     - vertical
     - 0.544
     - 10.8
     - everywhere, ``VSS`` 5.4 um from ``VDD``; joins the lanes' M6 pins and the top's M6 straps
   * - M8
     - horizontal
     - 1.6
     - 8.0
     - everywhere, ``VSS`` 4 um from ``VDD``
   * - M9
     - vertical
     - 1.6
     - 40
     - four straps at 4.8 um under each bump column, spanning the 16 um pad

The bumps give each rail its own 40 um grid, ``VDD`` at x = 20 + 40i, y = 20 + 40j and ``VSS`` at x = 40 + 40i, y = 40 + 40j. On the outline of the 135.54 x 248.67 um lane that is 104 ``VDD`` bumps and 104 ``VSS`` bumps (8 columns of 13 each), with 3,328 feed points in all. M9 carries each rail only under its own bump columns, so every bump's 16 um pad lies over four straps of its own net and none of the other. M8 and M9 have a maximum width of 2 um, and pdngen drops a strap closer than about 2.4 um to another of the same layer, so the pad is covered by four straps of 1.6 um at 4.8 um.

``scripts/gen_power_sources.py`` reads the M9 straps of the floorplan database and writes the ``[power]`` table of ``signoff/sefton_cclm.toml``: for each bump, four feed points on every strap under its pad, which is how sign-off is given the pad's footprint. It also states the above-line memory's 8 mW. Run it (``make top-power-sources``) whenever the outline or the grid changes.

The vias between M6 and M7 are placed at a cut pitch of 0.078 um and those between M8 and M9 at 0.114 um, because pdngen's default arrays break the deck's cut spacing there. The platform gives M8 and M9 no resistance, so ``flow/sefton_cclm/setrc.tcl`` sets it from the extraction rules, without which the flow's grid analysis stops. After the grid is built, ``check_power_grid`` must find both nets whole, and the floorplan stage stops otherwise.

Placement
---------

Global placement runs on the rows that remain in the band and the spine, at a target density of 0.65 and timing driven. At 0.45 it diverged on the tall lanes once the overflow fell below 0.3 and carried on with a wire length 30 times its start. At 0.65 it detects the divergence and returns to its best snapshot (overflow 0.14 to 0.2), which the legalizer then spreads. Timing-driven placement can leave repair buffers on a lane, out of the legalizer's reach, so every cell that lies on a macro or a blockage after global placement is moved to the nearest free row.

Routing
-------

Signals route on M2 to M7 with the flow's layer adjustment of 0.25 and no routing blockage. The spine's buses
cross the memory on M5 and M7. On the spine of 46 um, with the strips beside the memory empty, global routing
after the tree and its repair had no overflow in run top-18 (M3 at 34%, M5 at 31% and M7 at 15% of their tracks,
672.6 mm of wire). In run top-21 the hold cells at the lane edges filled the rows just below the memory to 80%,
and global routing overflowed there, which the wider spine of review row F16 answers.

Scan chains
-----------

The top's own flops are stitched after global placement into chains 4 and 5, the southern half and the northern half. Each chain climbs the west half of its flops row by row and comes back down the east half, so that both of its ends lie near the scan pins on the south edge. The reset synchronizer flops are not scanned.

Chains 0 to 3 run through the lanes as the RTL connects them, ``u_lane0`` to ``u_lane3`` in turn. Each lane has its own clock tree, so a lockup latch stands between consecutive lanes on every one of these chains. The latch is a ``DLLx1_ASAP7_75t_R``, open while ``clk`` is low, placed after global placement beside the receiving lane's ``scan_in`` pin. It holds the bit for half a period, which covers the lanes' insertion delay on the hold side. After the tree is built, each latch is hung on an ungated clock net within 80 um whose falling edge at SS, with the wire to the latch, arrives nearest the registers' mean rising arrival, two latches a net at most, so that it opens half a period after its registers' edge. A stacked BUFx12 takes about 27 ps on a falling edge at SS against 22.5 ps on a rising one, so a latch below a register leaf opened 92 to 117 ps later than that (run top-23, review row F17). The twelve latches are named ``scan_lockup_chainC_laneL`` after the chain and the receiving lane.

Clock tree
----------

``clk`` enters at its control pin on the south edge and ``aclk`` at its own. ``flow/sefton_cclm/trunk.tcl`` builds
the tree of ``clk`` before the tree builder runs, and ``flow/sefton_cclm/post_cts.tcl`` aligns it after. The clock
pins of the above-line memory and of the four lanes are taken off the net first, and every other ``clk`` sink is
given to a tap by region and kind. The regions are found from the placed lanes: the band below the south lanes,
the south station up to the middle of the channel, and the north station above it. Clock gates have taps of
their own, apart from the registers of their region.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - tap
     - sinks
     - at (um)
     - buffer levels below
   * - band, registers
     - 942
     - (154.9, 15.4)
     - 2
   * - south station, registers
     - 1,742
     - (159.1, 103.8)
     - 2
   * - south station, clock gates
     - 97
     - (157.0, 102.2)
     - 1
   * - north station, registers
     - 1,134
     - (158.5, 426.0)
     - 2
   * - north station, clock gates
     - 24
     - (160.1, 396.9)
     - 1

Each tap stands at the centre of its sinks and is a BUFx24. The trunk starts with a BUFx12 at the ``clk`` pin,
because the port is budgeted with a BUFx2 driver, and climbs the middle of the spine with a BUFx12 every 60 um,
feeding each tap from the trunk at its height. The memory covers the middle of the spine, so the trunk crosses it
in one hop of 172 um from a BUFx24 on the last row below.

Below each tap, and below each clock gate, the flow builds the tree itself. The sinks are cut in halves across
their longer side until a group holds at most 16, each group gets a leaf buffer (BUFx12) at its centre, and the
leaves are grouped in the same way under BUFx24 branches. A group is cut at its widest gap on either axis instead of its middle
where that gap is over 20 um, so that no buffer serves registers on both sides of the memory, as the queues of
the north lanes have. Every clock gate is an ICGx4 and drives a branch of its own, so that a gated register sees
the same stages as an ungated one (branch and leaf), with the gate tap's leaf and the gate ahead of them. The
tree builder runs on ``aclk`` alone. Its H-trees under the same taps took five levels (about 240 ps) below a
register tap and 300 to 420 ps below a gate tap, and brought the latest registers to 793 ps.

After the tree, the mean arrival of the registers under every branch is measured at both corners, and that of
each lane, whose registers follow its pin by the insertion delay that its views give for the corner (the midpoint
of the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of its ``clk`` pin, zero for ideal views). On the
views of the lane's tree that is 357.6 ps at the slow corner and 227.2 ps at the fast one, within 10 ps of the
lane's port registers. Each lane's pin has a BUFx12 of its own, fed from the nearest trunk buffer. The latest
group at the slow corner sets the target at both corners, which with these views is a lane of the north pair,
whose pin the trunk reaches at about 395 ps.

Every other group is brought to the target by delay in three places. What all groups of a tap share stands ahead
of the tap, what the branches of one clock gate still share stands ahead of the gate, and each branch and each
lane buffer gets the remainder. Delay ahead of the gate keeps the gate's clock with its registers, so that its
enable gets their whole cycle. A BUFx12 stacked on the next costs 24 ps at the slow corner and 14 ps at the fast
one, which is gate delay alone, while much of the delay of the trunk and the taps is wire, whose delay is the same
at both corners. A chain of stacked stages that meets the slow corner therefore comes early at the fast one. The
chain ahead of a tap mixes stacked stages with hops of 100 um across the tap (56.8 ps slow and 38.9 ps fast
each, along the band or up and down a station), in the numbers that meet both corners for the tap's latest group.
The chains ahead of a gate, a branch or a lane buffer are short and are sized by least squares over both corners.
A second round corrects what the first left, with the latest group at the slow corner as its target. The memory
then hangs on the nearest ungated leaf.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - group
     - mean arrival before, slow and fast (ps)
     - chain ahead of the tap or pin
   * - band registers (5 branches)
     - 177 to 193, 117 to 130
     - 7 hops, 8 stages
   * - south station registers (10 branches)
     - 277 to 296, 180 to 202
     - 5 hops, 8 stages
   * - north station registers (11 branches)
     - 482 to 500, 325 to 343
     - 1 hop, 9 stages
   * - clock gates (157 branches)
     - 182 to 512, 117 to 357
     - band 8 hops and 6 stages, south station 1 hop and 10 stages, north station 4 hops and 4 stages
   * - ``u_lane0``, ``u_lane2`` (registers)
     - 582, 372
     - 10 stages
   * - ``u_lane1``, ``u_lane3`` (registers)
     - 758, 498
     - 2 stages

The second round set the target at 816.1 ps at the slow corner and 546.4 ps at the fast one, because the wire
to and from the first round's hops had made the top's groups later than the lanes. After both rounds the mean
arrival of the ``clk`` registers is 817.0 ps at the slow corner and 522.5 ps at the fast one, 90% of them within
793.4 to 835.2 ps and 507.0 to 544.2 ps. The lanes' registers follow at 829.8 to 831.8 ps and 524.7 to 543.5 ps.
These figures rest on placement estimates. On the global route a hop costs about 5 ps more at the fast corner,
so the band's registers come up to 40 ps later there than the south station's gated ones.

``aclk``'s tree has 88 registers and is far shallower than that of ``clk``, although the two are timed as one
synchronous pair. A chain at the ``aclk`` pin brings its mean arrival to that of ``clk`` at both corners, mixing
stacked stages with hops of 140 um across the band (77.5 ps slow and 55.6 ps fast each). It has 4 hops and 19
stages, and brings ``aclk`` to 811.9 ps at the slow corner and 526.1 ps at the fast one.

The tree has 1,106 leaves, 26 branches under the register taps and 157 under the clock gates. Timing repair
follows the tree with a hold margin of 5 ps and 300 iterations of setup repair. Most of the 13,000 scan inputs are
driven straight from a neighbour's output, and neighbours on a chain often lie under different taps, whose clock
paths part at the first trunk buffer. With a latency of 820 ps the derates then count about 50 ps at the fast
corner on such a pair, which hold repair meets with buffers on the scan inputs (7,223 after the tree).

Checks
------

``scripts/check_top_floorplan.py`` holds the placed or routed top to this document: the outline ratio of 1.6 to 1.8, the lanes' orientations and edges, channels of at most 12 um, the memory in the spine and centred on the channel, no row or cell in a macro's halo, every pin on the south edge on its listed layer and in the listed order, the stream window centred under the spine, signal routing on M2 to M7 with only the supply on M8 and M9, and the scan chains. A chain through the lanes must pass ``u_lane0`` to ``u_lane3`` in turn with exactly one latch between lanes, whose clock pin leads back to ``clk`` through buffers alone, and no synchronizer flop may be scanned. ``make top-check`` runs it on ``build/sefton_cclm/legal.odb``.
