top-07: the top placed on the lane's freeze outline
===================================================

The lane was re-floorplanned to its freeze outline of 135.54 x 248.67 um, and the top was synthesized, floorplanned
and placed on the views of that placed lane (its LEF and slow-corner Liberty, with an ideal clock). The RTL is that
of commit fdb44a3 with the four end registers of chains 0 to 3 (``scan_end``) as they stood in the working tree.
They were committed unchanged in ced6ddb while the run went on, so the netlist is that of the RTL freeze. The flow
ran in a work folder of its own, with the scripts of commit 11812a6.
Every figure that involves a lane is an estimate on the placed lane's model.

.. image:: top-07-place.png
   :width: 50%

Floorplan
---------

``flow/sefton_cclm/outline.py`` derived the outline from the lane's LEF, and ``floorplan.tcl`` placed the macros by
query::

   floorplan: lane0      R0     0.000   30.000  135.540  278.670
   floorplan: lane1      R0     0.000  288.672  135.540  537.342
   floorplan: lane2      MY   181.548   30.000  317.088  278.670
   floorplan: lane3      MY   181.548  288.672  317.088  537.342
   floorplan: above_line MY   148.379  200.400  168.709  367.000
   floorplan: die 317.088 x 539.460 um, ratio 1.701, channel 10.002 um
   pins: 419 stream pins from 105.036 to 212.028 um, 123 control pins from 212.316 to 235.740 um

The spine keeps its 46 um, so the ratio stays at 1.70 and the channel at 10 um. The strips beside the memory are
10.84 um wide. The south station has the spine from y 30 to 198.4 um, the north station from 369.0 to 537.3 um.
The power sources were written again for this outline (104 ``VDD`` and 91 ``VSS`` bumps, 3,120 feed points).

Placement
---------

Global placement diverged once more near the end and returned to its best snapshot::

   [WARNING GPL-0999] Revert to iter: 1207 overflow: 0.140 HPWL: 456459967

The scan hook stitched 13,074 flops into chains 4 and 5 (6,537 each), placed the 12 lockup latches and moved each
end register beside its ``scan_out`` pin, removing the five buffers that placement had put on each port net.

Timing on ideal clocks and placement parasitics, setup at SS and hold at FF, read with ``flow/lib/report_timing.tcl``:

.. list-table::
   :header-rows: 1

   * - figure
     - top-03 (156.4 x 284 um lane)
     - top-07 (135.54 x 248.67 um lane)
   * - setup WNS
     - -149.9 ps
     - -191.2 ps
   * - setup TNS
     - -5,473 ps
     - -6,811 ps
   * - hold WNS at FF
     - -11.3 ps
     - -8.9 ps

The lane chains' scan outputs, the worst endpoints of top-03, are gone from the list, since each chain now ends at a
register in the band. The worst paths are the above-line arbiter's write into the memory, from the queue of
``u_lane3`` north of the memory to the write registers at its control pins, with two long hops::

   u_above_line/g_queue[3].u_queue/count[1]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)    65.2   65.2 v
   place9008/Y (BUFx6f_ASAP7_75t_L)                                             142.7  758.8 ^
   u_above_line/_2508_/Y (AND2x2_ASAP7_75t_R)                                   150.1 1045.7 ^
   u_above_line/mem_write$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)                          1045.7 ^
   -191.2   slack (VIOLATED)

The next are the memory's write data registers (-142.2 ps) and the reconstructed chroma output registers in the
band (``u_recon_out/out_data``, -103.7 ps). Hold misses only at the memory's ``ce_in`` and ``we_in`` (-8.9 and
-5.3 ps), which repair covers.

Global routing of the placement
-------------------------------

Global routing was run once on the detailed placement (the flow's layer adjustment of 0.25, ten congestion
iterations), to read the congestion before the tree. It finished in 45 s without overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             1169939        391461           33.46%             0 /  0 /  0
   M4              893004         83234            9.32%             0 /  0 /  0
   M5              896400        276043           30.79%             0 /  0 /  0
   M7              602092         68693           11.41%             0 /  0 /  0
   Total          5060824        936285           18.50%             0 /  0 /  0

So the corner of the memory that overflowed in top-05 routes on this floorplan before the tree, with M5, the layer
that crosses the memory and runs in the strips, at 31%. No blockage or layer change was added.

Not judged here: the clock tree (run top-08) and every path inside a lane, since the lane's model has an ideal clock.
