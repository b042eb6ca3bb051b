scan-00: scan shift and four-state simulations of both levels
=============================================================

``make scan-sim`` writes a netlist from a level's database, traces every chain from ``scan_in`` to
``scan_out`` with the inversions that the ``SDFH`` cells and any inverters bring, and shifts a random
pattern through every chain in Verilator with ``scan_en`` high and both resets released. ``make four-state``
holds both resets for their minimum lengths (16 ``clk`` and 8 ``aclk`` cycles) in Icarus with every flop and
memory unknown at power-up, and then requires every control output (each valid, ready, credit, ``first``,
``last`` and AXI handshake and response) to be known for 32 cycles.

Scan shift
----------

Run on the placed lane of lane-05 (RTL of 1f275cd) and the placed top of top-03 (8381380), both passed.

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - scan flops
     - lockup latches
     - inverts end to end
   * - lane
     - 0 to 3
     - 4,052 each
     - 0
     - no
   * - top
     - 0 to 3, through ``u_lane0`` to ``u_lane3``
     - 16,208 each
     - 3 each
     - no
   * - top
     - 4
     - 6,535
     - 0
     - yes
   * - top
     - 5
     - 6,536
     - 0
     - no

The lane took about 6 minutes to build and 2 s to shift, the top 12 minutes and 135 s. ``make scan-doctored``
breaks copies of the lane's netlist, and each check failed as it must: a scan input tied low (chain 0 broken
after 2,026 flops), two chains' inputs swapped, a clock gate's ``SE`` tied low (125 of 256 bits wrong on
chain 0, which the trace alone does not see) and a control output's flop without its reset.

Four-state
----------

On the same databases, four of the lane's twelve control outputs and five of the top's nineteen were unknown
after both resets::

   error: coeff_out_first is x in cycle 0 after reset
   error: coeff_out_last is x in cycle 0 after reset
   error: recon_out_first is x in cycle 0 after reset
   error: result_out_first is x in cycle 0 after reset
   four-state cclm_lane: FAIL

They are the stream outputs' framing flags, which came from data registers without reset. A reset of the
flags alone (dd6acb0) was not enough: after the reset ends the flags followed unreset data again. In 147475f
(lane) and ffbaf4c (top) each flag is reset and loaded only with its beat, so it is low without its valid.
Both testbenches now fail on a flag without its valid.

.. list-table::
   :header-rows: 1

   * - netlist
     - lane
     - top
   * - placed, before the fix (lane-05, top-03)
     - 4 of 12 unknown
     - 5 of 19 unknown
   * - synthesized, lane 147475f and top ffbaf4c
     - pass
     - pass

Not covered: each reset alone, resets during traffic and the data outputs in the four-state run, and shift
timing, since both simulations run without delays. The scan shift has not yet been run on netlists that
contain the flag fix.
