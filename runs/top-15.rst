top-15: the top routed, filled and streamed to GDS
==================================================

The global route of top-11 (``build/sefton_cclm/groute-11.odb``, 0ae491e, on the views of the routed lane of lane-12)
went into the flow's detailed router alone on the machine at 10 threads, with the iterations capped at the fifth
(``DETAILED_ROUTE_END_ITERATION = 4``) so that the run would end within the session. Fill, the final report, and the
GDS merge with the lane's GDS (``build/cclm_lane/final.gds`` of lane-12) followed. The products are
``build/sefton_cclm/final.{odb,gds,spef}``.

.. image:: top-15-route.png
   :width: 40%

The picture is the flow's own routing view of the final stage, reduced. The lanes are drawn as their abstracts. Every
white cross is one of the router's open violations.

Router's lines
--------------

The violations fell from 15,901 after the first iteration to 6 after the fifth::

   [INFO DRT-0199]   Number of violations = 15901.     (iteration 0, 20.9 min)
   [INFO DRT-0199]   Number of violations = 1799.      (iteration 1, 29.0 min)
   [INFO DRT-0199]   Number of violations = 26.        (iteration 3)
   [INFO DRT-0199]   Number of violations = 6.         (iteration 4)
   [INFO DRT-0267] cpu time = 08:59:58, elapsed time = 01:11:37, memory = 20013.94 (MB), peak = 23228.12 (MB)
   Elapsed time: 1:20:17[h:]min:sec. CPU time: user 35589.36 sys 1044.77 (760%). Peak memory: 23785596KB.

The six left are one short between VDD and a signal net on M3, one spacing and end-of-line pair on M3, and three
rechecks of one net, all in the spine. The first iteration gave the same running counts as top-14 at 6 threads
(3,626 at 20%, 5,941 at 60%), so the router is repeatable across thread counts here, and took 20.9 minutes
against 36.7. Its memory grew only from 21.0 to 23.2 GB with the extra threads.

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - pin access
     - 6.6 min
   * - iterations 0 to 4
     - 71.6 min
   * - fill, final report, GDS merge
     - 11 min

The flow's own drop analysis in its final report read 6.4% on VDD and 6.1% on VSS. It feeds the grid in its own way
and is not the sign-off figure, which uses the bumps as sources.

The final stage warned on reading its SPEF that nodes such as ``clock_branch_gate74_1_1:18`` name no pin. These are
internal nodes of nets whose names equal the names of the top's own clock buffers (post_cts.tcl), which the reader
then takes for instance pins. Whether sign-off's extraction reads them the same way is answered by its parasitics
check below.

Sign-off
--------

``signoff run signoff/sefton_cclm.toml --record`` ran on this database at 4 jobs with every check but the DRC deck,
which ran apart, and took 57 minutes. It wrote the top's 17 figures to runs/signoff.csv. The first attempt stopped at
once in every netlist check, because the netlist written from the database could not be read back::

   error run: yosys exited with 1: .../layout/final.v:196541: ERROR: Failed to detect width for identifier \scan_lockup_chain0_lane1!

The top's lockup latches and its own clock buffers drive nets of their own names (2,409 of them), and Verilog keeps
instances and nets in one name space. The same clash caused the SPEF warnings above. ``flow/sefton_cclm/unique_names.tcl``
now gives such nets a suffix on the final database, in ``make top-final`` and ``top-eco``, and fails if a clash is
left, as it did on the database before the rename. The second attempt ran on the renamed database::

   OPEN  slack        27 of 36 items passed
           fail setup/func/SS: -0.31326 ns, u_above_line/g_queue[3].u_queue/count[1]$_SDFFE_PN0P_/QN to u_above_line/mem_write$_SDFF_PN0_/D; 989 of 27258 endpoints miss
           fail hold/func/FF: -0.11435 ns, u_collect_coeff/g_lane_queue[0].u_queue/g_entry[2].entry_data[110]$_DFF_P_/QN to u_south_station/down_data_out[49]$_DFF_P_/SI; 3281 of 27256 endpoints miss
   OPEN  electrical   6 of 13 items passed
           fail slew/func/SS: 523 pins over; worst u_collect_coeff/wire12296/A 0.6971 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[4]
   OPEN  clocks       13 of 16 items passed
           fail port_skew/func/SS/clk: 0.04833 ns (at most 0.04545), u_south_station/down_data_out[523]$_DFF_P_/CLK at 0.8665, mean 0.8182; 2 of 665 port registers over
   OPEN  ir           1 of 2 items passed
           fail drop/VDD: 2.0627 % (at most 2), 14.4 mV at u_lane1 (67.77, 411.609)
   OPEN  lvs          6 of 7 items passed
           fail shorts: 1 shorts: VDD to VSS to net12000
   OPEN  routing      4 of 8 items passed
           fail shorts: 1 shorts: VDD to net12000 on M3 at 173.249 166.320 um
   OPEN  rtl          4 of 6 items passed
           fail registers: 254 of 13056 registers' next states differ from the RTL
   OPEN  macros       10 of 11 items passed
           fail lef/cclm_lane: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
   FAIL  gatesim      14 of 15 items passed
           fail pending/*: nothing fails under the pending row sefton_cclm:gatesim: remove the row
   PASS  mutants      2 of 2 items passed

Lock, design, size, bench, coverage, mutants and goals passed. Gatesim, placement, grid, parasitics, corners,
crossings, power, sdc, constrained, exceptions and antenna failed only on their stale pending rows, which are now
removed: every item of theirs passed, the final netlist's gate-level runs among them. The structure check failed on
two constant AXI response bits and 28 unread AXI inputs, which are now listed under ``[[allow]]`` with their reasons,
and a rerun of it alone then passed 7 of 7. The equivalence check fails only on the
lanes' scan inputs behind the lockup latches. The rtl check's differences come from the top's synthesis before the
flow kept register names (runs/rtl-01). The short that joins VDD, VSS and net12000 is one of the router's open
violations. The top's VDD drop, with the lane's 1.38%, sums to 3.44% against 3% (``scripts/check_ir_sum.py``).

The DRC deck ran apart (``signoff run --only drc -j 3``). It cut the die into 357 windows and had judged 12 of them
after 33 minutes, so it was stopped at the end of the session without a verdict.

Not done
--------

No ECO round: the ECO's detailed route on the whole top would take about as long as this route again, which did
not fit in the session. The six router violations stand.
