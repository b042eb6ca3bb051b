top-32: the top's tree aims its input registers at the mean, and the top on the routed lane
==========================================================================================

The build area did not survive onto this machine. The top was first synthesized and placed again from 1ba00de
(RTL of 0545a8d) on views that ``make lane-abstract`` wrote from lane-24's global route, at one thread beside the
lane's detailed route, to work on its tree stage. Synthesis gave the 34,246 cells of top-31, and the floorplan
check passes 20 of 20 items on the placed top. The gate, run on the detailed placement rather than on the global
placement that CI gives it, fails on 90 supply pins of 45 buffers that placement's repair inserted
(``wire9865/VDD is not on a POWER net``); the tree stage connects them with ``global_connect`` before any later
stage reads the database.

Input registers and the mean arrival
------------------------------------

In top-31 the tree stage left hold at -30.2 ps on the chroma input's skid registers. The path from
``chroma_in_valid`` shows why at FF: the input's earliest change counts from the reference register nearest the
tree's mean arrival, early-derated, while the capturing register's clock is late-derated, so the two clock paths of
about 510 ps open a window of about 50 ps before uncertainty and the library hold time::

   487.8  487.8   clock network delay (propagated)         (launch: the input budget's reference)
   552.3  552.3   clock network delay (propagated)         (capture: u_chroma_in/skid_data[0])
     8.0  560.3   clock uncertainty
     4.9  565.2   library hold time
                 -555.1   data arrival time
                  -10.1   slack (VIOLATED)

The data path from the pin, port buffer, fan-out buffer and two gates, is 67 ps at FF. Every picosecond by which the
capturing register's clock comes after the mean comes off that margin, and the tree aimed every group, the input
registers' too, at the latest group's arrival (lane 1's registers), which left the skid registers' branch about 20
ps after the mean. Delay cells on the inputs then took the setup of the stream's output registers (-3.1 ps in
top-31).

The tree stage (flow/sefton_cclm/post_cts.tcl) now finds the groups of registers that take a data input (paths from
every input but the clocks, resets and scan ports; eight groups, three in the band and five in the south station)
and aims them half a stage before the mean arrival that the other groups are expected to give. They aim 80 ps
short in the first round and take no stage of their own past their aim in the second. Three faults of the chains
showed on the way and were mended in the same pass: a chain shared by a tap's groups could pass the least gap among
them by a whole hop (57 ps), ``chain_mix`` rounded hops and stages each on its own (0.44 hops and 2.19 stages gave
0 and 2), and aclk's two rounds left it 19 to 59 ps before clk when a single hop came out at about a third of its
estimate. A shared chain now passes its least gap by half a stage at most, ``chain_mix`` takes the whole pair with
the least error at both corners, and aclk gets a third round.

.. list-table:: Tree stage on the global-route views, one thread, from the same placement
   :header-rows: 1

   * - tree stage
     - mean clk / aclk, SS (ps)
     - mean clk / aclk, FF (ps)
     - hold buffers
     - ``make top-timing``, setup / hold (ps)
   * - before (as top-31)
     - 813.6 / 830.6
     - 512.7 / 523.9
     - 8
     - -3.1 / -30.2 (top-31)
   * - input groups half a stage before the expected mean
     - 815.0 / 830.6
     - 514.4 / 523.9
     - 2
     - -0.4 / -10.1
   * - shared chains limited, input groups 80 ps short in the first round, pairs from the nearest whole numbers
     - 808.2 / 789.4
     - 508.4 / 494.5
     - 1
     - -0.1 / +4.2
   * - as committed (a478aa6): stages refitted for each whole number of hops, no stage past the aim, third aclk round
     - 825.9 / 835.4
     - 521.3 / 522.3
     - 198
     - -0.8 / +4.6

Two more variants ran between these: with the shared chains limited and the old pairing, aclk ended 39 ps before clk
and hold repair stopped at -33.1 ps on ``u_dispatch/clear_seen``, which samples a toggle from the aclk domain; with the stages refitted
and two aclk rounds, aclk ended 59 ps before clk and repair inserted 591 hold buffers. The committed stage puts
aclk within 10 ps of clk at both corners. Its 198 hold buffers, against 1 to 8 in the others, sit mostly on the
collector's queue entries of lane 2; the cause was not traced. The worst setup endpoint, -0.8 ps into
``u_above_line/order_errors[2]``, is left to the later stages' repair.

The top on the routed lane
--------------------------

``make lane-abstract`` then wrote views from lane-24's routed database, and the top was synthesized, placed, taken
through the committed tree stage and routed again on them (``LANE_VIEWS``, before the lane's ECO round was found not
to fit the machine, so the same database as the lane's sign-off). Synthesis to placement ran at 8 threads in 9 minutes,
the tree stage at 4 threads in 7 minutes (its first attempt was killed by the kernel when the lane's ECO route took
the machine's memory), the global route at 4 threads in 10 minutes and the detailed route at 10 threads in 36
minutes at a peak of 24.7 GB. The floorplan check passes 20 of 20
items on the placed top.

::

   clock: lane insertion delay 416.3 ps slow, 263.3 ps fast
   clock: 7 groups take data inputs: band_registers_1_0 band_registers_1_1 band_registers_1_2 south_registers_1_0 ...
   clock: 2 aclk 8.9 ps slow, 13.9 ps fast before clk, 0 hops and 1 stacked stages
   clock: mean arrival clk 770.6 ps, aclk 786.0 ps, clk registers 371.4 to 809.8 ps, 90% within 748.8 to 795.2 ps
   clock: at the fast corner clk 482.7 ps, aclk 483.2 ps, clk registers 234.6 to 511.7 ps, 90% within 464.8 to 503.9 ps
       final |       1 |       3 |            0 |    +0.1% |   0.588 |   0.000 | u_dispatch/clear_seen$_DFF_P_/D
   [INFO RSZ-0032] Inserted 3 hold buffers.
   [INFO GRT-0018] Total wirelength: 615671 um          (no overflow; setup 0.00 ps, hold -1.20 ps after the hook)
   [INFO DRT-0199]   Number of violations = 15585.       (then 1887, 1090, 36, 3, 3 and 0)
   Total wire length = 530229 um.

The tree stage's repair ends at setup 0.0 ps and hold +0.6 ps on placement estimates with three hold buffers. The
detailed route ended clean in seven iterations, as top-28's did (15,097 after the first). ``make top-final`` then
wrote the final database, GDS with the routed lane's layout, SPEF and netlist.

ECO round, cut off
------------------

``make top-eco`` read the routed top with its own extraction. Its repair session found setup at -65.5 ps (the coefficient
output register ``u_coeff_out/out_data[16]``) and hold at -14.4 ps, buffered seven ports, inserted 94 delay cells ahead
of hold endpoints and estimated setup -16.6 ps and hold +5.0 ps on the changed nets. Its route session then ran the
router's iterations (3,730, 166, 93, 49, 49 and 25 violations) at about 44.6 GB, near the machine's 47 GB. The
machine was then replaced, with the build area, before the round ended; the target copies its database only after
its last step, so nothing of it was kept. Neither the top's views (``make top-abstract``) nor its sign-off ran on
this layout. The -65.5 ps and -14.4 ps are the repair session's figures on the flow's extraction, not sign-off's.
