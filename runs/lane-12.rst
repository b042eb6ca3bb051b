lane-12: the lane routed in one iteration of the detailed router
================================================================

The global route of lane-11 (the tree database of lane-10 with the layer adjustments of
flow/cclm_lane/pre_global_route.tcl) went into the flow's detailed routing at 8 threads, alone on the machine
but for the top's flow and CI beside it. The first run was given the router's default of up to 64 iterations.
Its first iteration took 62 minutes at 33.6 GB and left 27,180 violations, against 30,654 on the flat layer
adjustment of lane-11, and its second iteration reached 10% in 15 minutes. A routed lane was then out of reach
in the session, and a run that is stopped keeps nothing, because the flow writes the database only when the
router ends. So the route was run again with its iterations capped, to give a routed database, however dirty,
for the rest of the pass: GDS, extraction, views for the top, flat timing and the full sign-off run.

Router's lines
--------------

Both runs gave the same first iteration at the same thread count::

   [INFO DRT-0199]   Number of violations = 27180.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Corner Spacing       0      0      0      0      0      0      1      0      0      0      0
   CutSpcTbl            0      0      0      0      0    283      0    436      0      6      0
   EOL                  0      0    843      0    114      0    497      0     24      0      0
   Metal Spacing      102      0    397      0   1232      0    903      0    456      0      5
   Min Area             0      0      0      0      0      0      4      0      0      0      0
   Recheck             30      0   5515      0   3501      0    781      0    111      0      2
   Rect Only            0      0      0      0      0      0      6      0      0      0      0
   Short                0      1   1090     22    360     24    331     45    313      0      2
   eolKeepOut           0      0   7278      0    494      0   1833      0    138      0      0
   [INFO DRT-0267] cpu time = 07:30:22, elapsed time = 00:59:07, memory = 32140.64 (MB), peak = 33843.40 (MB)
   Total wire length on LAYER M2 = 106214 um.
   Total wire length on LAYER M3 = 235957 um.
   Total wire length on LAYER M4 = 124275 um.
   Total wire length on LAYER M5 = 103162 um.
   Total wire length on LAYER M6 = 3719 um.

.. list-table:: First iteration of the detailed router, 8 threads
   :header-rows: 1

   * - figure
     - flat adjustment 0.25 (lane-11)
     - 0.6, 0.5 and 0.15 (this run)
   * - violations after the iteration
     - 30,654
     - 27,180
   * - of them on M2 and M3
     - 25,794
     - 20,824
   * - wire on M2 and M3
     - 439.6 mm
     - 342.2 mm
   * - wire on M4 to M6
     - 136.7 mm
     - 231.2 mm
   * - time, peak memory
     - 66 min, 33.5 GB
     - 59 to 62 min, 33.8 GB

The adjustment moved about 100 mm of wire from M2 and M3 to M4 and M5, as the global route predicted, and
removed a tenth of the violations. It did not make the first iteration shorter. M6 still carries under 4 mm.

Capping the iterations
----------------------

The flow passes ``DETAILED_ROUTE_END_ITERATION`` to the router as ``-droute_end_iter``. A value of 1 still ran
a second iteration (``Start 1st optimization iteration`` after the first had ended), so the count is the index
of the last iteration, not a number of iterations. The capped run uses 0, and skips the antenna repair after
routing (``SKIP_ANTENNA_REPAIR_POST_DRT = 1``), which would otherwise route again after each repair.

The capped run ended as the first one had after its first iteration, and the flow then wrote the routed
database, filled it and went through its final stage (fill, extraction, reports, GDS merge) at 8 threads::

   [INFO DRT-0267] cpu time = 07:20:59, elapsed time = 00:56:50, memory = 32969.37 (MB), peak = 34413.50 (MB)
   [INFO ANT-0002] Found 0 net violations.
   Design area 18448 um^2 55% utilization.
   Elapsed time: 1:10:27[h:]min:sec. CPU time: user 31484.40 sys 356.50 (753%). Peak memory: 35239420KB.

The final stage took 12 minutes and wrote ``6_final.odb``, ``6_final.gds`` and ``6_final.spef``, which are kept
as ``build/cclm_lane/final.{odb,gds,spef}`` with the synthesized netlist of lane-09.

.. image:: lane-12-route.png
   :width: 40%

The picture is the flow's own routing view of the final stage, reduced: every white cross is one of the router's
27,180 open violations. The south-east corner below the ports holds no cells. The global placement was run at
a target density of 0.62 on a core at 55% utilization, so it packed the cells that the ports and the memories pull
at and left that corner to the fill cells.

Where the violations are
------------------------

The router's report (``5_route_drc.rpt``) was counted by the nets that each violation names, and by 20 um bins.
The transform holds 44% of them, and nets at the lane's top level (repair and hold buffers, the tree's roots) 21%:

.. list-table::
   :header-rows: 1

   * - unit of the nets
     - violations
   * - ``u_transform``
     - 11,856
   * - nets at the lane's top level
     - 5,656
   * - ``u_score``
     - 2,195
   * - ``u_neighbor``
     - 1,857
   * - the transform's clock tree roots
     - 914
   * - supplies
     - 760
   * - ``u_ports``, ``u_fit``, ``u_downsample``, ``u_recon``
     - 640, 614, 538, 417

The bins hold 30 to 800 violations each over the whole core, with one peak of 1,140 in the bin at x 60 to 80 um and
y 220 to 240 um, under transpose B on the north edge, and none in the empty south-east corner. So the violations
follow the cell density, and the density follows the placement's target rather than the outline.

Own checks on the routed lane
-----------------------------

::

   database build/cclm_lane/final.odb: design cclm_lane, routed (118545 of 118647 signal nets carry wires)
     cells 16715.7 um2, macros 1732.2 um2, core 134.676 x 247.590 um, fill and decap 14275.6 um2 left out
   PASS  utilization  55.3% (target 54%, 52 to 56% accepted)
   PASS  slvt  16.5% of 119185 cells (at most 32%)

The flow's own drop analysis in its final report read 2.04% on VDD and 2.58% on VSS. It feeds the grid in its
own way and is not the sign-off figure.

Next
----

The lane needs its detailed route to converge before DRC, LVS and the ECO stage mean anything. The causes that
this run shows, and the fixes for the next pass:

* The placement's target density of 0.62 against 55% utilization leaves a corner empty and packs the rest. A target
  near the utilization (0.56 to 0.58) spreads the cells over the whole core, which is the routing resource that the
  outline was sized for.
* M6 carries under 4 mm of wire. Why the global route gives it so little at an adjustment of 0.15 was not looked
  into.
* The first iteration takes an hour at 8 threads, so the whole route is several hours. It must run alone, early in a
  session, without an iteration cap.

Sign-off
--------

``signoff run signoff/cclm_lane.toml -j 6`` read the routed lane's netlist, database and GDS, with the trial port
budgets (35% of the period outside the lane on every port). The lines of the checks that failed::

   OPEN  size         1 of 2 items passed, 142 s
           fail cells: 99583 cells (at most 78000), buffers and ties aside; 52000 planned
   FAIL  structure    5 of 6 items passed, 155 s
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": above_rsp_data[30], above_rsp_data[31], chroma_in_first, chroma_in_last
   FAIL  lvs          6 of 7 items passed, 748 s
           fail shorts: 1060 shorts: clk to net10934, clknet_0_u_ports/coeff_low_clk to net17638 to net857 to scan_in[3], VDD to VSS to _088_ to _103_, ...
   FAIL  electrical   6 of 13 items passed, 794 s
           fail slew/func/SS: 104 pins over; worst u_transform/u_dequant/stage1_rows[62]$_DFF_P_/SE 0.4188 ns (at most 0.32), ...
           fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   FAIL  slack        29 of 36 items passed, 799 s
           fail setup/func/SS: -0.047252 ns (at least 0), u_transform/written_a[0]$_SDFF_PN0_/QN to u_transform/u_transpose_a/u_macro/wdata_in[32]; 83 of 33106 endpoints miss, by 0.6175 ns in all
           fail hold/func/SS: -0.054424 ns (at least 0), u_score/model_slope[0][9]$_DFFE_PP_/QN to u_recon/last[3]$_DFF_P_/SI; 511 of 33106 endpoints miss, by 6.241 ns in all
           fail hold/func/FF: -0.050347 ns (at least 0), u_transform/u_vertical/late[0]$_DFF_P_/QN to u_transform/u_vertical/source[0]$_SDFF_PP0_/SI; 1226 of 33106 endpoints miss, by 15.74 ns in all
   FAIL  clocks       7 of 10 items passed, 1828 s
           fail port_skew/func/SS/clk: 0.065286 ns (at most 0.04545), u_transform/_3485_/CLK at 0.4418, mean 0.3766; 26 of 1751 port registers over
   FAIL  gatesim      0 of 20 items passed, 2200 s
           fail synth/test=workload,case=lane_row: fails from ones: %Error: fakeregfile_128x64.sv:33: Assertion failed in cclm_lane_tb.dut.u_u_cr_memory.u_macro.read_write_collision
   FAIL  ir           0 of 2 items passed, 2471 s
           fail drop/VDD: 1.3797 % (at most 1), 9.66 mV at u_transform/u_transpose_a/u_macro (4.612, 188.928)
           fail drop/VSS: 1.3203 % (at most 1), 9.24 mV at g_luma[0].u_memory/u_macro (4.612, 50.112)

Lock, design, bench, coverage, placement, grid, crossings, equivalence (6 of 6, with ``scan_en`` at 0), macros,
parasitics, power, corners, sdc, constrained and exceptions passed. The four unread inputs are read only by the
RTL's assertions, so synthesis drops their port registers. They are now listed under ``[[allow]]`` with that reason,
and a run of the structure check alone then passed (7 of 7, ``build/signoff/cclm_lane.structure``).

The gate-level runs all stop at time 0 when they start from all ones. The memory model's collision assertion
samples the enables and addresses at the first clock edge, before any reset edge has cleared the registers that
drive them, and unlike the RTL's own assertions it is not held off until the first reset. The lane's shorts,
slack, slew and skew follow from the open route and the missing ECO round. The drop sits at the west memory column, where
the macros draw 3 mW each, and how the lane's straps feed that column was not looked into.

The rest of the run ended with these lines::

   FAIL  routing      4 of 37 items passed, 3338 s
           fail rules/Lef58EolKeepOut/M2: 7185 in .../routing/violations.txt ...
   FAIL  rtl          4 of 6 items passed, 3422 s
           fail registers: 1572 of 16253 registers' next states differ from the RTL: u_score.g_lane[0].pair_sum[1][0], ...
           error macros: 1 of 1012 macro inputs are undecided, with differences elsewhere: u_transform.u_transpose_a.u_macro/ren_in
   FAIL  drc          3 of 16 items passed, 3464 s
           fail rule/V4.S.1-2-3: 73 of 'Min. spacing between V4 : 33nm' ...
   PASS  mutants      2 of 2 items passed, 3483 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cclm_lane: run once with --record, and commit it
   figures: bench_pair_cycles=599.8 synth_cells=1.0721e+05 die_area_um2=33705 core_area_um2=33344 cell_area_um2=16603 wire_length_um=5.7333e+05 power_mw=96.665 period_ns=0.909 setup_slack_ns=-0.047252 hold_slack_ns=-0.054424 timed_endpoints=66810 exceptions=3 excepted_endpoints=0
   SIGNOFF FAIL cclm_lane (not signed off): 17 passed; failed: gatesim, rtl, structure, routing, ir, drc, lvs, slack, clocks, electrical, record; open: size; not applicable: frozen, antenna, rebuilt, levels, faults

The deck found 216 markers in 13 rules, far fewer than the router's 27,180 or the routing check's 15,913, so most
of the router's violations are its own end-of-line and cut-spacing rules. The register comparison of the rtl check
fails where equivalence passes on the same netlist; why was not found in this pass. The run was made without
``--record``, so the record check has no row to compare with. The whole run took 58 minutes at six jobs.

Not done
--------

No ECO round (the script reroutes changed nets, which means little on a route with open violations), no flat
timing (the top is not routed), no run of the lane's own checks for channels and pin order (they judge the top).
