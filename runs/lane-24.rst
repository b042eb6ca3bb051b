lane-24: the lane rebuilt on a new machine, its memory clocks on the routed extraction, ECO round and sign-off
===========================================================================================================

The build area did not survive onto this machine, so the lane was built again from the committed files, with the
sources of 609bbc7 (unchanged since) copied by ``make lane-pin``: synthesis, floorplan, placement, tree stage and
global route at 8 threads, then the detailed route at 14 threads, as in lane-23. Every figure that both runs print
is the same: 3,582 hold buffers and 801,802 um after the global route, the router's violations after each
iteration, and 600,754 um and 1,106,612 vias after it. The stages took far less time on this machine:

.. list-table:: Elapsed time of the stages
   :header-rows: 1

   * - stage
     - lane-23
     - lane-24
   * - synthesis to placement, 8 threads
     - 32 min
     - 16 min
   * - tree stage and global route, 8 threads
     - 41 min
     - 18 min
   * - detailed route, 14 threads
     - 4 h 16 min (CPU 43 h 25 min)
     - 1 h 38 min (CPU 16 h 8 min)

::

   [INFO DRT-0199]   Number of violations = 27562.
   [INFO DRT-0267] cpu time = 03:38:19, elapsed time = 00:18:55, memory = 34502.72 (MB), peak = 37432.45 (MB)
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 16:07:46, elapsed time = 01:37:58, memory = 36525.07 (MB), peak = 41724.86 (MB)
   [INFO ANT-0002] Found 0 net violations.

The CPU time itself fell by the same factor as the elapsed time, so the difference is the machine, not the load
beside the route. ``make final`` then wrote the GDS, netlist and SPEF, and ``make timing`` on the final database
with its SPEF reads the figures of lane-23 (setup -36.6 ps, TNS -940.2 ps, hold -13.7 ps at FF).

Memory clocks on the routed extraction
--------------------------------------

lane-22's window on transpose A's write data came from the memory's clock, which that lane's extraction gave about
70 ps of wire ahead of the memory's leaf. A timing session of its own on the final database and SPEF (not
committed) printed each memory clock pin's arrival against the mean of every register clock pin:

.. list-table:: Clock arrival at the memories, final database with its SPEF (ps)
   :header-rows: 1

   * - memory
     - write clock, SS / FF
     - read clock, SS / FF
   * - luma ping
     - 418.6 / 254.9
     - 419.4 / 255.7
   * - luma pong
     - 399.1 / 247.5
     - 399.9 / 248.3
   * - Cb
     - 419.8 / 258.0
     - 418.9 / 257.2
   * - Cr
     - 425.2 / 266.6
     - 426.0 / 267.4
   * - neighbours
     - 419.5 / 255.8
     - 418.7 / 255.1
   * - transpose A
     - 418.7 / 258.5
     - 419.5 / 259.3
   * - transpose B
     - 410.9 / 265.9
     - 411.7 / 266.7
   * - mean of the registers
     - 408.4 / 250.6
     -

Every memory clock lies between 9 ps before and 18 ps after the registers' mean at SS, so lane-22's window is not
in this layout. Transpose B's write data is still among the worst setup endpoints (``wdata_in[29]``, -36.6 ps), with
the vertical engine's accumulators (``u_vertical/eo_acc[3][24]``, -36.4 ps).

The same session read hold at SS on register paths: the worst is +3.3 ps (``u_turn_b`` scan input). The -28.6 ps
that the views' slow session prints (lane-23) therefore comes from the port paths that the views' constraints time
(no driving cell, as the level above counts its own), not from the register paths that sign-off times in the lane.

ECO round
---------

``make eco`` repaired the final database in its first session: seven scan ports buffered, 21 clock drivers upsized to
BUFx24, setup repaired to +0.1 ps and hold to +4.2 ps on the extraction, 111 delay cells ahead of hold endpoints. The
session's own estimate of the 464 changed nets reads setup -93.8 ps and hold +8.0 ps; it was not traced which nets
give the setup figure. The route session then holds every routed net, 822,270 shapes as special wires and
2,333,102 within 1 um of the 613 nets to route as obstructions, and the router grew to 49 GB in its first iteration
and was killed by the kernel, at 14 threads beside the top's tree stage and again at 8 threads alone::

   eco: 110860 routed nets held, 822270 shapes as special wires and 2333102 as obstructions
       elapsed time = 00:01:52, memory = 42438.85 (MB).
   Out of memory: Killed process 8142 (openroad.bin) total-vm:49691288kB, anon-rss:49001512kB

lane-19's route session, on lane-17 with 459 nets to route, peaked at 37.9 GB. The machine has 47 GB, so the round
cannot run here as written, and the lane goes to sign-off without it: ``make lane-abstract`` wrote its views from
the routed database, and the sign-off below is of that database. Routing fewer nets again (the 142 taken from the
input's 1,168 check markers) or holding the far wires as fewer shapes has not been tried.

Sign-off
--------

``signoff run signoff/cclm_lane.toml -j 6 --record`` on the routed lane without an ECO round, with the top's route
beside it, took 37 minutes::

   SIGNOFF FAIL cclm_lane (not signed off): 21 passed; failed: routing, ir, lvs; open: size, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing and LVS failed only on their pending rows, which no longer have anything under them (``nothing fails under
the pending row cclm_lane:routing: remove the row``): the route left no marker and no short, so both rows are
removed. The DRC deck found no marker in the rules it judges, on the 73 of 364 windows that it draws.

.. list-table:: Sign-off of the routed lane
   :header-rows: 1

   * - check
     - lane-22 (before any ECO round)
     - lane-24 (no ECO round)
   * - setup at SS
     - -76.7 ps, 129 endpoints (transpose A's write data)
     - -36.6 ps, 108 endpoints (``turn_b_info[7]`` into transpose B's write data ``wdata_in[29]``)
   * - hold at FF, both modes
     - -19.2 ps, 80 endpoints
     - -13.7 ps, 15 endpoints (``u_transpose_a/read_data[11]`` into ``u_vertical/late[27]``), -1.7 ps at TT
   * - slew over 320 ps at SS
     - 28 pins, 5 scan ports without a buffer
     - 65 pins (worst 420 ps, the scan enable of a clock gate in ``u_turn_a``), 7 scan ports without a buffer
   * - register clock slew at TT
     - 97.7 ps, 11 pins
     - 89.7 ps, 30 pins (``u_vertical/late[80]``)
   * - routing, LVS
     - 2 markers, the router's two shorts
     - pass
   * - IR drop, lane share 1.0%
     - pass
     - 1.26% VDD, 1.08% VSS, at the clock leaf ``clkbuf_leaf_339_clk_regs`` (40.4, 27.3)
   * - DRC deck
     - no marker
     - no marker

The IR drop now misses the lane's share where lane-22 and lane-17 (0.63%) met it; the power check passes at
99.0 mW, as in lane-22, and the cause of the higher drop was not traced. The slew, port-buffer and clock-slew misses
are those that the ECO round repairs; with the round not run, they stand. signoff/pending holds each miss with its
figure.
