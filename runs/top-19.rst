top-19 to top-21: hold repair, and a trunk of the top's own
=============================================================

top-18's tree stage left hold at -32.8 ps after 3,291 buffers (RSZ-0064), and its global-route stage placed about
2.4 hold buffers an iteration and was stopped without a database. These runs look for the cause and try the fixes
on the top of 6e1ab4e, placed again on views written from lane-16's global route (``cclm_lane`` with the upright
memories, before its detailed route), each at 2 threads beside the lane's router. Those views put the lane's clock
tree path at 427.2 to 557.9 ps at SS, against 385.5 to 459.5 ps in lane-15's routed views, so every figure here
moves again once the routed lane's views exist.

Hold repair with BUFx2 alone
----------------------------

A second, hold-only repair was run in a session of its own on top-18's tree database (placement parasitics, the
same constraints and margin). With the platform's list of barred cells it also stopped short of the margin::

   [INFO RSZ-0046] Found 602 endpoints with hold violations.
       final |       0 |    1023 |            0 |    +0.1% |  -9.324 | -224.697 | u_south_station/down_data_out[41]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst endpoint is a lane output into the south station. Its setup slack is +629 ps, so setup does not bind.
The lane's clock-to-output arc (294 ps at FF) and the top's tree to the station register (596 ps) part at the
third trunk buffer, and the 5% derating on both leaves about 30 ps to add. BUFx2 gives 13 ps a cell at FF. The same pass in a session
that barred no cell met the 5 ps margin at every endpoint with 660 cells and resized none, with one ``HB4xp67``
(47 ps at FF) on the worst path::

   [INFO RSZ-0032] Inserted 660 hold buffers.
    46.7  596.2 v hold15376/Y (HB4xp67_ASAP7_75t_R)
         16.6   slack (MET)

The platform bars those cells to ease congestion. Hold repair now frees them for its own call alone
(``repair_hold`` in flow/lib/util.tcl, b826e28, d3f13c1), at the top's tree stage, global-route stage and ECO, and
at the lane's ECO. Setup and hold repair run as separate calls after the tree. The global-route stage's repair
is the top's own hook (setup 300 iterations, hold one pass), in place of the flow's, which had crawled.

Port paths and the length of the tree
-------------------------------------

top-19 is the first build with these changes. Its tree stage, with the longer lane views, brought the top's
registers to a mean of 927.6 ps at SS (846.8 ps in top-18). Hold repair started from 5,556 endpoints and stopped at
-25.5 ps, on the input ports' skid registers. Timed again in a session of its own after legalization, the worst
of them reads (FF, the launch clock being that of the register which the budget counts from)::

   Startpoint: chroma_in_first (input port clocked by clk)
   Endpoint: u_chroma_in/skid_data[1]$_DFFE_PP_
                 0.0  556.0 v input external delay
     1.7   23.1   47.6  606.2 v hold8813/Y (HB4xp67_ASAP7_75t_R)
                 0.3  655.2 ^ u_chroma_in/skid_data[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                 0.0  663.2   clock reconvergence pessimism
                      -25.9   slack (VIOLATED)

The port budgets count from the register nearest the mean arrival (``-reference_pin``), and the timer credits no
common clock path between that pin and the port register, so the 5% derating applies to both clock paths whole:
about 60 ps at FF for hold and 95 ps at SS for setup on a 900 ps tree. The same endpoint missed setup by 30.7 ps
at SS (from ``chroma_in_valid``), since a delay cell that adds 48 ps at FF adds 115 ps at SS. The window of an input with its skid
logic is that narrow on this tree, and the repair cannot close it.

Paths between the top's own groups parted at the trunk's first buffer as well. In top-20 the taps leave the
lanes' trunk for a copy of it, which the first trunk buffer feeds through one chain that every top group shares
(1 hop and 10 stacked stages in top-21), so that a path between two top groups parts below it. The lanes keep the
original trunk alone. In top-21 the first balancing round also aims 40 ps short, because the band's chains had
passed the target by 52 ps (top-19) and 86 ps (top-20) and the second round then brought every other group to
them.

.. list-table:: Tree stage, on the views of lane-16's global route (placement parasitics)
   :header-rows: 1

   * -
     - top-19
     - top-20 (top trunk)
     - top-21 (top trunk, first round short)
   * - targets of rounds 0 and 1 at SS
     - 878.4, 930.1 ps
     - 865.3, 951.6 ps
     - 865.3, 892.6 ps
   * - mean arrival of the top's registers, SS / FF
     - 927.6 / 596.1 ps
     - 947.8 / 617.2 ps
     - 895.3 / 570.0 ps
   * - setup before repair / after (endpoints, TNS)
     - -381.9 / -93.9 ps (156, -5.13 ns)
     - -335.8 / -68.6 ps (63, -1.48 ns)
     - -346.6 / -72.1 ps (60, -1.54 ns)
   * - hold endpoints before repair, WNS before / after (TNS after)
     - 5,556, -80.6 / -25.5 ps (-0.28 ns)
     - 2,483, -86.1 / -16.0 ps (-0.06 ns)
     - 2,410, -75.4 / -19.7 ps (-0.47 ns)

The top trunk halved the hold endpoints and cut the setup TNS to a third. What is left at the tree stage is on
ports and long wires: the input skid registers (hold), the reconstructed chroma output register fed from lane 3's
queue through 150 ps of wire (``u_recon_out/out_data[71]``, -74.7 ps when top-21's database is timed again after
legalization), and the end register of chain 3, whose link from ``u_lane3`` is buffered in segments of 117 to
180 ps (-49.6 ps). The top trunk does not help the port paths, since the timer credits no shared clock path to
a reference pin. Before the routed lane's views, the
figures are estimates of the kind of fault and not of its size.

Global route of top-21
----------------------

Pin access took 36 minutes, and global routing then ran its overflow iterations without converging::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   congestion-5.rpt   4,662 congested cells, overflow 11,065
   congestion-20.rpt  4,009 congested cells, overflow 9,938

It was stopped in iteration 20 of 30, for memory beside the lane's router (which held 45 GB), so the new hook after
global routing never ran. top-18 had routed the same floorplan without overflow. In the last report all of the
overflow lies in the spine at y 160 to 200 um, x 120 to 200 um, just below the above-line memory, and 94% of it is
vertical. In that window (x 120 to 200 um, y 140 to 210 um) the tree database of top-21 holds 2,134 um2 of cells
with 686 ``HB4xp67``, against 1,878 um2 and none in top-18 (the count also took in the above-line memory, whose
3,387 um2 are left out here): the hold repair that now meets the lane edges puts its
delay cells where every bus of the spine passes the memory. Those cells follow from the 5% derating on the lanes'
insertion delay, which no tree can share, so the spine needs room for them (a wider spine), or the lanes' outputs
need a hold budget of their own that keeps the delay inside the lane.

.. list-table:: Cell area in the spine (x 135.5 to 181.5 um) by 20 um of height, tree databases
   :header-rows: 1

   * - y (um)
     - top-18
     - top-21 (delay cells)
   * - 120 to 140
     - 67.6%
     - 68.5% (90)
   * - 140 to 160
     - 69.9%
     - 70.8% (131)
   * - 160 to 180
     - 65.6%
     - 80.7% (440)
   * - 180 to 200
     - 68.6%
     - 80.4% (115)
   * - 400 to 460 (north station)
     - 35.8 to 55.8%
     - 44.3 to 60.0% (852)

The rows beside the memory (y 200 to 367 um) are too short to hold cells, so the two bands below and above it take
the stations and the buses' turns.

Not done
--------

top-19 and top-20 were stopped in their global-route stages, and top-21 in its overflow iterations, all for memory
beside the lane's router. No run here reached a global-route database, the hook after global routing has not run,
no run was routed, and no sign-off ran.
