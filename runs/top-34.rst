top-34: the top on lane-27's views, routed and signed off without an ECO round
==============================================================================

The machine was new and top-33's databases were gone with it, so the top was built again by ``make top-final
NUM_CORES=8`` from the committed files of 2d59c24 (RTL of 0545a8d, the flow of top-33), on the views that lane-27's
final database gave (``build/cclm_lane/abstract``), beside the lane's sign-off. It took 1 h 7 min: synthesis and
floorplan 2 min, placement 7 min, the tree stage 8 min, the global route 8 min, the detailed route 37 min and the
final stage 5 min.

.. list-table:: top-34 beside top-33
   :header-rows: 1

   * - figure
     - top-33 (lane-25's views)
     - top-34 (lane-27's views)
   * - synthesized cells
     - 34,246
     - 34,246
   * - tree stage, mean register arrival at SS
     - clk 770.6 ps, aclk 786.0 ps
     - clk 860.1 ps, aclk 855.6 ps
   * - global route
     - 615,671 um, no overflow
     - 619,316 um, no overflow
   * - router violations after each iteration
     - 15,585, 1,887, 1,090, 36, 3, 3, 0
     - 15,900, 1,945, 1,244, 40, 9, 9, 0
   * - detailed route
     - 530,229 um, 1 h 15 min at 8 threads (slower machine)
     - 533,279 um, 33 min at 8 threads, peak 24.3 GB

The tree stage reads each lane's clock pin at 415 to 419 ps at SS and its registers' mean at 838 to 841 ps, so the
lanes' own trees take about 422 ps in lane-27's views. The top's mean arrival came out 89.5 ps later than in
top-33; the lane views of lane-25 were gone, so the two lanes' insertion delays could not be compared.

No ECO round
------------

The session's time did not allow the mended ECO round (``make top-eco``, about 43 GB on its own) and a second
sign-off, so the top handed over is the routed database itself, and ``build/sefton_cclm`` holds the flow's final
database, GDS, SPEF and netlist of this route. ``make top-abstract`` wrote the top's views from it.

Sign-off
--------

``make top-signoff NUM_CORES=11`` (every check but the DRC deck) ran on the routed top with ``make top-abstract``
beside it, in 19 minutes::

   SIGNOFF FAIL sefton_cclm (not signed off): 21 passed; failed: electrical; open: equiv, rtl, ir, slack, clocks,
   levels; not applicable: antenna; not run: frozen, drc, rebuilt, faults, record

Routing (0 router violations, 0 opens), LVS (7 of 7 items) and parasitics (3 of 3) pass on the RTL of 0545a8d,
where top-33's ECO database failed all three.

.. list-table:: Sign-off of the routed top of top-34
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -31.3 ps at SS (38 endpoints, ``u_axi_regs/clear_toggle`` into the above-line memory's error count);
       hold -16.2 ps at SS, -10.7 ps at TT and -25.4 ps at FF in func (61 endpoints at FF, the register block's
       read data from the dispatcher's picture count; at SS the south station into the north station), -30.9 ps
       at FF in scan_shift (``axi_rready`` into ``u_axi_regs/axi_rvalid``)
   * - electrical
     - 10 pins over the 320 ps slew limit at SS (worst ``u_above_line/_1993_/Y``, 359.1 ps) and ``scan_out[4]``
       without a buffer; on top-33 the ECO round had buffered the ports and left no slew miss, and the row had been
       removed from signoff/pending
   * - clocks
     - port register skew 71.5 ps at SS against 45.5 ps on 305 of 602 port registers (worst
       ``u_chroma_in/out_data[26]`` at 773.5 ps against a mean of 845.0 ps); register clock slew passes (45.4 ps)
   * - ir
     - VDD 2.12% at ``u_lane1``'s pins against 2.0%; VSS 1.42%
   * - equiv, rtl
     - the lanes' 12 scan inputs behind the lockup latches, as on top-28 and top-33; rtl leaves 170 registers
       undecided
   * - levels
     - open: the lane's own sign-off (lane-27) is not passed
   * - routing, lvs, parasitics, power, gatesim, size, placement, structure, grid, crossings, bench, corners,
       coverage, macros, exceptions, constrained, sdc, mutants, goals
     - pass

The port skew check fails now where top-33's passed. The port registers of the chroma input arrive about 70 ps
before the mean of the port registers, which moved with the later tree; the cause has not been traced further.

The IR sum, ``scripts/check_ir_sum.py`` on the two sign-off reports::

   PASS  VDD  2.706% = lane 0.583% + top 2.123% (at most 3%)
   PASS  VSS  2.059% = lane 0.636% + top 1.423% (at most 3%)

signoff/pending was brought in line with this run afterwards (slack, clocks, ir, equiv, rtl and levels rows with
top-34's figures, and an electrical row again). A partial run against the changed list (``--only
electrical,ir,slack,clocks,equiv,rtl,levels``, 11 minutes) reads each of those seven checks open.

.. image:: top-34-route.png
   :width: 40%

The routed top (``make top-image``), with the four lanes drawn as their abstracts on either side of the spine and
the above-line memory in the spine.
