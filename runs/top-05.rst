top-05: global routing of the top on the unrepaired tree
========================================================

The tree of top-04 (fifth row, at -687 ps) was taken on through global routing without timing repair, neither
after the tree nor at global routing (``SKIP_INCREMENTAL_REPAIR=1``), to see whether the tall top routes. The
scripts are those of commit 63bb521, and the lane views those of top-03.

Global routing took 32 minutes on four threads and stopped on congestion after its 30 extra iterations::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1039745        127527           12.27%             3 /  0 /  3
   M3             1355718        533017           39.32%             0 /  0 /  0
   M4             1031493        143707           13.93%             2 /  0 / 14
   M5             1032512        375214           36.34%             0 /  1 / 63
   M6              691815         29084            4.20%             2 /  0 /  3
   M7              693176        125435           18.10%             0 /  1 / 31
   Total          5844459       1333984           22.82%             7 /  2 / 114
   [INFO GRT-0018] Total wirelength: 845500 um
   [ERROR GRT-0116] Global routing finished with congestion.

The die is lightly used on average (22.8%), and the overflow lies where the spine narrows beside the memory.
The report's last region is the memory's south-east corner, where its read data pins leave the east edge into the
10.85 um strip and meet the collector's wires on their way north::

   violation type: Horizontal congestion
   srcs: net:u_above_line/mem_read_data\[16\] net:u_above_line/mem_read_data\[19\] ... net:u_collect_coeff/net10185 ...
   comment: capacity:12 usage:18 overflow:6
   bbox = (188.6700, 235.4100) - (189.2400, 235.9800) on Layer -

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - global routing
   * - cells
     - 43,969
     - 43,969
   * - cell area
     - 7,731 um2
     - 7,731 um2
   * - utilization (cells, taps and macros over the core)
     - 86.4%
     - 86.4%
   * - overflow
     -
     - 114 (M5 63, M7 31, M4 14)
   * - wire length
     -
     - 845.5 mm
   * - floorplan check
     - 19 passed
     - not run

Both the strips beside the memory and the turn at its corners carry the spine's vertical buses and the memory's
own pins. A wider spine or routing blockages on M4 and M5 in the strips for the north pair's buses would leave
the pins their tracks. Neither was tried.

Not run: detailed routing, the GDS, the ECO round and the sign-off run. Global routing can be taken on with
``-allow_congestion``, but with the tree missing by 687 ps the routed top would have said nothing about timing,
and the 32 minutes of global routing and the detailed routing would have run past the time left for this pass.
