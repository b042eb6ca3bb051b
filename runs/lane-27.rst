lane-27: lane-26's layout routed to the end, on a new machine
=============================================================

The build area was gone with the machine, so the lane was laid out again from the committed files of 2d59c24,
whose lane flow is that of lane-26 (the second M5 strap set and the repair after global routing), on its own lane
sources, unchanged since 609bbc7. Synthesis to the global route and its hook ran at 8 threads, the detailed route at 14 threads on the
machine alone, the final stage at 8 and the views one corner a session.

.. list-table:: Time on this machine
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 4 min
   * - floorplan and placement
     - 8 min
   * - tree stage
     - 10 min
   * - global route and its hook
     - 18 min
   * - detailed route, 14 threads
     - 2 h 2 min (peak 43.3 GB)
   * - final stage
     - 6 min

Every figure that lane-26 printed came out the same: 108,061 synthesized cells, 811,042 um of global route with no
overflow, the hook's worst slacks on the global-route estimate (-83.24 ps before, -44.06 ps after, hold -30.09 ps
before and +2.70 ps after), its 7 port buffers, 17 clock drivers, 43 slew buffers and 408 hold buffers, and the
router's first three iterations.

Detailed route
--------------

The route ran to the flow's cap of five iterations (DETAILED_ROUTE_END_ITERATION = 4) and ended with 10
violations::

   [INFO DRT-0199]   Number of violations = 10.
   Viol/Layer          M2     M3     M5
   Metal Spacing        0      4      1
   Short                2      0      0
   eolKeepOut           3      0      0
   [INFO DRT-0267] cpu time = 20:35:53, elapsed time = 02:02:00, memory = 38282.54 (MB), peak = 43273.60 (MB)
   Total wire length = 606431 um.

.. list-table:: Router violations after each iteration
   :header-rows: 1

   * - iteration
     - lane-25
     - lane-26 and lane-27
     - lane-27 elapsed
   * - 0
     - 27,562
     - 32,024
     - 23 min 16 s
   * - 1
     - 2,859
     - 4,117
     - 37 min 6 s
   * - 2
     - 1,951
     - 2,941
     - 30 min 52 s
   * - 3
     - 77
     - 146 (lane-27)
     - 22 min 37 s
   * - 4
     - 0
     - 10 (lane-27)
     - 8 min 5 s

The 10 markers, from the router's report:

.. list-table:: Markers left by the detailed route
   :header-rows: 1

   * - kind
     - nets
     - where
   * - two shorts and three end-of-line keep-outs on M2
     - nets of the inverse transform's horizontal and vertical passes
     - (88.66, 191.57) and (122.79, 211.59), in the transform's densest rows
   * - four spacings on M3
     - ``u_fit/net9309``, ``net12061`` (twice) and ``net12331`` against VSS
     - (65.58, 19.42), (89.88, 70.22), (89.88, 70.72) and (95.28, 226.78)
   * - one spacing on M5
     - ``u_transform/u_turn_b/net9328`` against a clock net of turn B
     - (83.21, 224.73)

Each of the four M3 markers lies against the M3 pad of a VSS strap's via stack from M2 to M5 (read from the final
database: the stack's VIA23, VIA34 and VIA45 at the marker, under an M5 strap). The straps of 65.47 um and of 89.77
and 95.17 um lie half a pitch apart, so both strap sets have such a marker. The second strap set doubles these
stacks, which is consistent with lane-26's higher counts on M2 and M3 after every iteration, but only these four of
the ten markers are shown to touch one.

A session that took the signal nets of the markers (9 nets, a clock net left as it was) off their wires, routed
them globally again and ran the detailed router on the routed database, a method that had ended clean on the
flow's sample design gcd in a test here, stopped after 9 min 22 s of its first iteration on a net that it had not touched::

   [ERROR DRT-1231] Pin u_neighbor/g_slot\[9\].cb_field\[8\]$_DFF_P_/SE does not have access point

It was not tried again in this session, and its script is not part of the flow. The lane's final stage and views
were therefore written from the route with its 10 markers.

.. image:: lane-27-route.png
   :width: 50%

The routed lane (``make image`` on ``final.odb``, with the router's markers as black squares): the transform (pink)
fills the north, the scorer (dark red) and recon (brown) lie east of the luma and chroma memories on the west edge,
the downsampler, neighbour store and fit (green, lime, teal) along the south, and the port registers (lilac) at the
east edge, as in lane-25.

Views and sign-off
------------------

The three views were written from the final database one corner a session, the three sessions side by side
(``flow/lib/abstract.tcl``, as ``make lane-abstract`` runs it), in 2 minutes. Their worst slacks::

   slow      worst slack max -46.7    worst slack min 13.3
   typical   worst slack max 82.3     worst slack min 12.0
   fast      worst slack max 118.0    worst slack min 3.3

``signoff run signoff/cclm_lane.toml -j 6 --record`` on the routed lane, with the top's layout beside it, in 43
minutes::

   SIGNOFF FAIL cclm_lane (not signed off): 21 passed; failed: routing, ir, lvs, electrical; open: size, slack,
   clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ir and electrical failures are their pending rows, under which nothing fails any more::

   PASS  drop/VDD 0.58314 % (at most 1), 4.08 mV at u_transform/u_transpose_b/u_macro (67.77, 234.048)
   PASS  drop/VSS 0.63557 % (at most 1), 4.45 mV at g_luma[1].u_memory/u_macro (4.612, 80.112)
   PASS  slew/func/SS 0 pins over; worst u_transform/u_turn_b/_8275_/A 0.3043 ns (at most 0.32)
   PASS  port_buffers 0 ports meet logic with no buffer or pad between

.. list-table:: Sign-off figures before and after the second strap set and the repair after global routing
   :header-rows: 1

   * - figure
     - lane-24 and lane-25
     - lane-27
   * - IR drop, VDD and VSS (share 1.0%)
     - 1.26%, 1.08%
     - 0.58%, 0.64%
   * - pins over the 320 ps slew limit at SS
     - 65 (worst 420 ps)
     - 0 (worst 304.3 ps)
   * - scan ports without a buffer
     - 7
     - 0
   * - setup at SS
     - -36.6 ps, 108 endpoints
     - -46.7 ps, 24 endpoints (364.6 ps in all)
   * - hold at FF
     - -13.7 ps, 15 endpoints
     - +3.3 ps
   * - register clock pins over 60 ps at TT
     - 30 (89.7 ps)
     - 10 (77.9 ps at ``u_transform/u_vertical/late[76]``)
   * - routing and LVS
     - pass
     - 9 markers, 2 of them shorts
   * - cells as the size check counts them
     - 100,280
     - 100,280

The worst setup path runs from ``u_transform/written_b[3]`` into transpose B's write data (``wdata_in[27]``), the
endpoint group of lane-24. The own checks on the final database: utilization 54.1% (cells 16,323.7 um2 in a core
of 134.676 x 247.590 um) and SLVT 19.2% of 112,741 cells. The scan shift and four-state simulations, the latency
count and flat timing were not run on lane-27.

After the run, signoff/pending lost its ir and electrical rows and gained rows for routing and lvs, and the slack
and clocks rows carry lane-27's figures. A partial run against the changed list (``--only
electrical,ir,routing,lvs,slack,clocks,size`` at 3 jobs) read size, lvs, slack and clocks open and electrical and ir
passing; its routing check had not finished after 23 minutes and was stopped at the end of the session.
