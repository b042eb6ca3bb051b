lane-17: the lane's first ECO round, on lane-16
================================================

The routed lane of lane-16 taken through the ECO stage (``flow/cclm_lane/eco.tcl``) with the commits d803876
and, for its report only, 5820385, then the flow's final report and GDS merge as the variant ``eco``, the views
one corner a run, and the full sign-off. The machine was shared with the top's runs of top-28 throughout.

Why the earlier rounds never finished
-------------------------------------

On lane-16 the ECO's detailed route had been stopped five times (runs/lane-16). A test with the smallest round
that changes anything, a buffer at each of the six scan ports (16 nets to route again), answered the question
left there: the router routed every net again all the same. Its pin access took 14 minutes, its track
assignment laid 517,147 vertical wires, as many as for the whole lane, and its first iteration reached 10% after
8 minutes at 23 GB, as the round with 3,140 changed nets had done. It was stopped there.

The round now holds every routed signal net for the route (``hold_routed_nets`` in ``flow/lib/eco.tcl``): each
wire's shapes are copied into special wires of its net, which the router reads as fixed metal, and the net is
made special and loses its global route. Three faults were met on the way, each in a test of a few minutes:

* The router took a special net's global route for a net of its own and stopped (``DRT-0218``): the held nets'
  routes are cleared.
* The router crashed while writing access points back into the database (``dbITerm::setAccessPoint``), which
  still held those of the first route. With them removed before the route it did not crash again, and it finds
  its own.
* The router deletes a special net's own wire. Each wire is first copied, with ``dbWire::append``, to a net of
  the same name in a child block, and copied back after the route (``release_held_nets``), which takes about
  3 seconds each way for 112,000 nets. Read back on the lane's database, every one of the 112,036 wires came back
  with its own count of entries, and the 2,240 sampled shape for shape.

With the six port buffers alone the round then routed its 16 nets in 5 minutes at 10.7 GB (42 violations after
the first iteration, none after the second), and 5,605 of 5,606 sampled nets kept their wires shape for shape;
the other one, ``scan_in[0]``, is one of the changed nets.

The round
---------

Beside the held route, the round now routes the nets of the router's open violations again (10 nets from
lane-16's report), keeps a hold margin of 8 ps instead of the flow's 15 (at 15, lane-16's repair had buffered
658 endpoints, 450 of them already over 10 ps), leaves a swap between threshold flavours unrouted (the kit's L, R
and SL cells differ only in their implant layer), and locks every cell that kept its footprint while the new
ones are legalized::

   eco: before, setup -74.1 ps, hold -10.1 ps
   eco: unbuffered ports {scan_in[0]} {scan_in[1]} {scan_out[0]} {scan_out[1]} {scan_out[2]} {scan_out[3]}
   eco: 8 memory clock drivers to BUFx24_ASAP7_75t_L
   eco: 6 clock drivers over 60.0 ps to BUFx24_ASAP7_75t_L
   eco: 10 nets in the router's open violations
   [INFO RSZ-0038] Inserted 4 buffers in 13 nets.
   [INFO RSZ-0051] Resized 47 instances: 10 up, 0 up match, 0 down, 37 VT
   [INFO RSZ-0032] Inserted 29 hold buffers.
   eco: 188 changed nets and 10 more to route again
   eco: 111800 routed nets held as special wires, 1924209 shapes

.. list-table:: The round's detailed route (6 threads, beside the top's route at first)
   :header-rows: 1

   * - iteration
     - violations
     - time
   * - pin access
     -
     - 10 min
   * - 0
     - 591
     - 12.6 min
   * - 1
     - 57
     - 16.8 min
   * - 2
     - 29
     - 1.0 min
   * - 3, 4
     - 7, 7
     - 0.5 min

The route took 31 minutes and 26.4 GB at its peak, against 3 h 54 min and 44.4 GB for the whole lane. Its
memory grew with the first iteration as the whole route's does: beside the top's detailed route at 8 threads
the machine ran out of free memory 10 minutes into it, and the top's route was stopped to let it finish. Seven
of the route's violations stay open, against 18 before: spacing and end-of-line keep-outs of two clock nets of
the corner turns against the VDD and VSS rails and a neighbour on M3 and M4, and one short between two nets of
the downsampler on M2.

The round's own report of the slack after it was an estimate from the global route, which the held nets no
longer had, and read hold -60.8 ps; since 5820385 the round extracts its result first. The flow's final report
extracted the round's database, and the views were written from it one corner a run (``make lane-abstract``):

.. list-table:: Worst slack on the routed lane (view sessions, extracted parasitics)
   :header-rows: 1

   * - corner
     - setup, lane-16
     - setup, lane-17
     - hold, lane-16
     - hold, lane-17
   * - SS
     - -74.1 ps
     - -21.2 ps
     - -8.2 ps
     - +26.4 ps
   * - TT
     - +77.2 ps
     - +81.0 ps
     - +3.2 ps
     - +16.9 ps
   * - FF
     - +115.3 ps
     - +110.0 ps
     - -10.1 ps
     - -4.7 ps

The repair had estimated setup +0.1 ps and hold +8.1 ps, with the nets that it changed timed without wire. The
slow view's clock tree path is 394.2 to 509.7 ps (395.7 to 509.7 ps in lane-16), so the top's tree stays
balanced to it. Utilization is 54.2% (``scripts/check_utilization.py``).

Sign-off
--------

The full ``signoff run`` of the lane after the round ran at 6 jobs beside the top's runs (68 minutes)::

   SIGNOFF FAIL cclm_lane (not signed off): 21 passed; failed: drc; open: size, routing, lvs, slack, clocks, electrical

The DRC failure had no pending row, since lane-16 had removed it. With the row back, a second full run (58
minutes, beside the top's second sign-off run) gave the same figures and items and recorded them in
runs/signoff.csv; the first run's record had been lost from the working copy before it was committed::

   SIGNOFF OPEN cclm_lane (not signed off): 21 passed; open: size, routing, drc, lvs, slack, clocks, electrical

.. list-table:: Sign-off of the routed lane, before and after the round
   :header-rows: 1

   * - check
     - lane-16
     - lane-17
   * - setup at SS
     - -74.1 ps, 101 endpoints
     - -21.2 ps, 22 endpoints (the inverse vertical engine's odd_subtract into sum[19])
   * - hold at FF, both modes
     - -10.1 ps, 6 endpoints
     - -4.7 ps, 9 endpoints (into the read address of u_cr_memory)
   * - slew over 320 ps at SS
     - 27 pins
     - 8 pins (406.6 ps at a scan input of the first corner turn)
   * - ports without a buffer
     - scan_in[0] and [1], scan_out[0] to [3]
     - none
   * - clock slew at TT over 60 ps
     - 8 pins, 81.8 ps
     - 9 pins, 80.5 ps (u_transform/u_vertical/hold_tag[4])
   * - routing check
     - 13 markers
     - 93 markers, 77 of them corner spacings
   * - LVS
     - 1 short (VDD and two nets of the vertical engine)
     - 1 short (two nets of the downsampler on M2)
   * - DRC deck, rules that stock blocks do not break
     - none
     - M2.S.6 (5), M3.S.6 (11), M4.S.2 (2)
   * - wire length
     - 604,161 um
     - 603,891 um
   * - power
     - 99.4 mW
     - 99.4 mW

The round closed the ports and most of the slew, and took setup from -74.1 to -21.2 ps and hold from -10.1 to
-4.7 ps, but it broke the layout where its new wires meet the held ones. Of the 93 routing markers 77 are
corner spacings on M2 to M4 (21, 54 and 2). Every held wire came back as it was in lane-16, so each new marker
involves a net that the round routed again or a cell that it placed, such as ``scan_out_1_driver16812`` against
``net16135``; the router's own check had seen 7 violations in all. The router does not hold its new wires to the corner spacing rule against the special
wires that stand for the held nets; the deck finds the same corners (M2.S.6, M3.S.6). The DRC row of
signoff/pending is back. The clock leaves that the round upsized were those over 60 ps at SS in its own
session; sign-off's TT slew names other leaves of the vertical engine.

The picture is the lane after the round, with the router's 7 open violations as black squares:

.. image:: lane-17-route.png
   :width: 40%

The scan shift simulation (four chains of 4,037 and 4,038 flops) and the four-state simulation after reset pass
on this routed netlist, and ``make checks`` passes the SLVT share (17.9% of 112,716 cells) and utilization
(54.2%). No second round has run.
