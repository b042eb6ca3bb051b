flat-00: flat timing over both levels on placement estimates
=============================================================

``make flat-timing`` times the top with its four lane copies in one OpenSTA session a corner and mode, each copy
with its own parasitics (``read_spef -path u_laneN``). It reads the ASAP7 Liberty of one corner for all three
threshold voltages, the typical views of the memories, the top's netlist and the lane's netlist (one module,
four instances), and the top's constraints of the mode (``sdc/sefton_cclm_func.sdc``,
``sdc/sefton_cclm_scan_shift.sdc``). The derates of ``sdc/cclm_derates.sdc`` are applied again for the lane's
register files, so every memory of the flat design carries its 10% and every cell and net 5%. The lane's own
constraints are not read, because they stand for the top around one lane.

Neither level is routed yet, so every figure below rests on parasitics that OpenROAD estimated from the
placement (``estimate_parasitics -placement``), not on extraction, and on ideal clocks. The memories have a
typical view only. All figures are estimates.

Inputs
------

Two pairs of databases were timed. In each pair the top was placed on the views of that same lane. The
parasitics step compares the lane's outline with that of the lane view in the top, and every report says so
where they differ.

.. list-table::
   :header-rows: 1

   * - pair
     - lane database
     - top database
   * - wide (before)
     - placed lane of lane-04, RTL of f8a0648, trial outline 280 x 140 um
     - gate's legal copy of the global placement of top-02 (043725d), 606 x 322 um
   * - tall (after)
     - ``build/cclm_lane/placed.odb`` of lane-05, RTL of 1f275cd, tall trial outline 156.4 x 284 um (fbc5d7d)
     - ``build/sefton_cclm/placed.odb``, detailed placement of the top at 5fde53a on the tall lane's views
       (lockup latches between lanes), 358 x 610 um

Both pairs ran with 2 threads. A session took 7 to 10 minutes and 3.6 GB for about 543,000 cells, and a full
run of four sessions about 31 minutes.

Results
-------

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup WNS / TNS, wide (ps)
     - setup WNS / TNS, tall (ps)
     - hold WNS, wide (ps)
     - hold WNS, tall (ps)
   * - SS, ``func``
     - -2,091.1 / -1,223,170
     - -140.6 / -9,049
     - 34.0
     - 30.9
   * - SS, ``scan_shift``
     - 4,161.3 / 0
     - 4,460.0 / 0
     - 34.0
     - 30.9
   * - FF, ``func``
     - -1,398.7 / -353,449
     - 63.5 / 0
     - 2.4
     - -11.3
   * - FF, ``scan_shift``
     - 4,439.1 / 0
     - 4,643.3 / 0
     - 2.4
     - -11.3

On the tall pair the worst setup paths are the top's own, into the above-line memory's error counters and out
to ``scan_out[3]`` across the die::

   u_above_line/order_errors[23]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  852.46  993.09 -140.63 (VIOLATED)
   scan_out[3] (output)                  524.00  664.25 -140.25 (VIOLATED)

The hold miss at FF is the top's, at the above-line memory's address pins, which have had no hold repair yet::

   u_above_line/u_ram/u_macro/addr_in[10] (fakeram7_2048x39)   58.00   46.69  -11.31 (VIOLATED)

Worst paths at the lane edge
----------------------------

Worst slack at SS in ``func`` on the tall pair, of the paths into each copy through its inputs, out of it
through its outputs, and between its own cells:

.. list-table::
   :header-rows: 1

   * - copy
     - into, setup / hold (ps)
     - out, setup / hold (ps)
     - inside, setup / hold (ps)
   * - ``u_lane0``
     - 153.4 / 126.0
     - 0.0 / 76.2
     - -51.1 / 40.4
   * - ``u_lane1``
     - 46.0 / 127.5
     - 0.0 / 79.5
     - -51.1 / 40.4
   * - ``u_lane2``
     - 155.6 / 143.9
     - 0.0 / 75.9
     - -51.1 / 40.4
   * - ``u_lane3``
     - 54.5 / 139.6
     - -140.3 / 80.4
     - -51.1 / 40.4

Inside every copy the worst path is that of the lane alone, ``u_transform/u_inverse_vertical/quad_select[3]``
to ``sum[49]`` at -51.1 ps, as lane-05 found after placement and as the same netlist and parasitics give in a
session of the lane alone. Hold inside a copy equals the lane's alone here (40.4 ps at SS, 1.0 ps at FF against
0.96 ps alone), because the clocks are ideal. The 4 to 6 ps by which flat hold inside a block reads worse appear only with both trees built.

Out of the lanes, the setup slack of 0.0 ps is the lockup latch of each chain, which borrows time. Into the north
lanes the worst path is the lanes' reset, from one register ``lane_rst_n[0]`` that drives all four lanes::

            0.0    0.0 ^ lane_rst_n[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   116.2   33.9  370.2 v u_lane1/input762/A (BUFx12_ASAP7_75t_R)
                 814.0   data arrival time

Port budgets
------------

For every port bit of every copy the path through it is split at the lane's edge, at the input buffer's pin for
an input and at the driving cell's output for an output, and counted from the copy's mean clock arrival, as the
lane's own constraints count its budgets. The outside part is held to the trial budget of
``signoff/cclm_lane.toml`` (0.318 ns in ``func``, 4 ns in ``scan_shift``), and at hold to its minimum of 0.
Where an output's driver also feeds the lane's own logic, the path is taken through the port itself. The worst
bit of each group at SS in ``func``, tall pair, for the copies that miss:

.. list-table::
   :header-rows: 1

   * - port group
     - copy
     - worst outside (ps)
     - budget (ps)
     - slack (ps)
   * - ``luma_in`` (in)
     - ``u_lane1``, ``u_lane3``
     - 442.7, 431.0
     - 318
     - -124.7, -113.0
   * - ``chroma_in`` (in)
     - ``u_lane1``, ``u_lane2``, ``u_lane3``
     - 462.8, 329.2, 450.3
     - 318
     - -144.8, -11.2, -132.3
   * - ``above_rsp`` (in)
     - all four
     - 492.6 to 533.0
     - 318
     - -174.6 to -215.0
   * - ``rst_n`` (in)
     - ``u_lane1``, ``u_lane3``
     - 370.2, 362.5
     - 318
     - -52.2, -44.5
   * - ``scan_in`` (in)
     - all four
     - 640.0 to 685.0
     - 318
     - -322.0 to -367.0
   * - ``scan_out`` (out)
     - all four
     - 749.1 to 884.6
     - 318
     - -431.1 to -566.6

The outbound streams keep their budget with at least 179.9 ps to spare, and so do ``luma_in_credit`` and
``chroma_in_credit``. At hold, the outputs of every copy sit just below 0: the top's port registers ask for a
hold time that the short wires beyond the lane's drivers do not cover (``coeff_out`` at -1.3 ps at SS and -2.5 ps
at FF, ``recon_out`` at -0.7 and -2.2 ps, with positive flat hold slack), so the lane's 0 ps minimum outside
delay on its outputs is up to 2.5 ps optimistic. At FF in ``func`` the inputs also miss where the above-line
responses arrive (``above_rsp`` at -12.3 to -104.2 ps). In all, 2,318 port figures (bit, copy and check, over
both corners and modes) miss their budgets: 495 at setup and 229 at hold at SS in ``func``, 68 and 686 at FF.

Causes
------

The inbound streams reach the north lanes from the south band in more than 318 ps, and the above-line
memory's responses reach every lane in more than 500 ps, from the memory's output through the SECDED decoder.
Either the spine takes another register for the north lanes and the responses, or the final budgets give the
inputs more of the period than the outputs, which use less than a third of theirs.

``rst_n`` of all four lanes comes from one register: synthesis merged ``lane_rst_n[3:0]``, whose inputs are
equal, so the north lanes' reset crosses the die from the south band.

The scan ports are timed in ``func`` too, because the case analysis of ``scan_en`` does not turn off the
setup check of a scan flop's ``SI``. Their outside parts are the chain links between lanes and through the
lockup latches. A lockup latch is open while ``clk`` is low, so the next lane's ``scan_in`` changes half a
period after the edge: its outside part is 640 to 685 ps in ``func`` and 5,159 ps in ``scan_shift``, against
budgets of 318 ps and 4 ns that assume a launch on the rising edge. The scan ports need budgets of their own
at RTL freeze. The first lane's ``scan_in`` and the last lane's ``scan_out`` connect straight to the top's ports, whose own 360 ps (4 ns in ``scan_shift``) then count in the lane's outside part too.
A lane's ``scan_out`` is driven by a functional register without a buffer, so the top's chain wire loads a path
inside the lane. A first session that paired the tall lane with the wide top read paths inside lanes 0 to 2
10 to 23 ps worse than the lane alone for that reason. With the lockup latches beside the receiving lane, the
tall pair shows no such loss.

The top's lockup latches drive nets of their own names (``scan_lockup_chain0_lane1``), whose SPEF nodes
(``scan_lockup_chain0_lane1:1``) OpenSTA then reads as pins of the latch, and 24 nets were left without
parasitics. The parasitics step renames such nets before it writes the netlist and the SPEF.

Failure checks
--------------

Each failure mode was seen once:

* With every budget narrowed by 150 ps at both ends (``make flat-timing FLAT_TIGHTEN_PS=150``), 6,956 port
  figures miss instead of 2,318, and groups that passed turn negative (``luma_in`` into ``u_lane0`` at setup from
  0.9 to -149.1 ps, ``result_out`` out of ``u_lane0`` at hold from 2.7 to -147.3 ps). With the budgets widened by
  2,000 ps (``FLAT_TIGHTEN_PS=-2000``) none misses, so the port check can pass.
* With the top's SPEF in place of the lane's for ``u_lane2`` (``FLAT_LANE2_SPEF=build/flat/top/parasitics.spef``),
  the session stops before any timing::

     Error: flat_timing.tcl, 79 flat timing: nets with loads have no parasitics, among them those driven by u_lane2/_283_/Y, ...
     make: *** [mk/flat.mk:63: build/flat/drop/slow/func/ports.tsv] Error 1

* A missing netlist or SPEF, a lane copy without cells, a Tcl error and a session past its time-out of one hour
  each stop make, and the verdict fails on a session whose results are missing.

Not checked
-----------

* No level is routed, so there are no extracted parasitics and no clock trees. Setup, hold and every port figure
  here are placement estimates with ideal clocks, and the budgets that RTL freeze needs must come from a run on
  routed levels.
* In ``scan_shift`` OpenSTA passes no clock edge through a clock gate whose enable is held at 1, so registers
  behind clock gates are untimed in that mode. The lanes' ``above_req`` outputs, the first lane's
  ``scan_in[0]`` and ``scan_in[3]``, and ``scan_out[0]`` and ``scan_out[3]`` of lanes 0 to 2 have no timed path
  there. Sign-off times them at each level, but not across the lane edge.
* ``chroma_in_first``, ``chroma_in_last`` and ``above_rsp_data[31:30]`` have no timed path in any mode, because
  the lane does not use them.
* The top's port budgets in the flat session count from the mean clock arrival over all registers of the flat
  design, not of the top alone. With ideal clocks both are 0.
* Only SS and FF were run, not the typical corner.
