lane-07 and lane-08: the inverse engines' select and clear paths at detailed placement
=====================================================================================

lane-07 is the first placement of the lane after the transform's rework (run lane-size), with the sources of
33893a8 on the tall trial outline of ``flow/cclm_lane/config.mk``. Its detailed placement missed the target of
a setup WNS within 45 ps by 8 ps, and all seven endpoints beyond -45 ps lay in ``cclm_idct16``. The inverse
engine was changed in b3690d2, and lane-08 placed the same sources with that change only. Both runs used
``make place`` and ``make timing`` with 4 threads, each on its own copy of the sources passed as
``VERILOG_FILES``. Slack is read at SS with ideal clocks on placement parasitics, and hold at FF.

Cause
-----

Three paths of the inverse engine spent up to a third of the period on a control net before their first
adder. The worst ran from the phase decode ``source`` through its buffer tree into the four-way operand
select, then through the ee multiples and the per-phase select of ``ee_term``::

   Startpoint: u_transform/u_inverse_horizontal/source[2]$_SDFF_PN0_
   Endpoint: u_transform/u_inverse_horizontal/ee_term[16]$_DFF_P_
     3    2.7   42.5   68.4   68.4 v u_transform/u_inverse_horizontal/source[2]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
    16   28.0   31.9   39.6  107.9 v u_transform/u_inverse_horizontal/place16074/Y (BUFx10_ASAP7_75t_L)
     6    9.7   50.6   95.6  203.5 v u_transform/u_inverse_horizontal/place16072/Y (BUFx2_ASAP7_75t_L)
     2   10.8  177.8   95.6  299.2 ^ u_transform/u_inverse_horizontal/_22280_/Y (OAI22x1_ASAP7_75t_R)
                             -52.6   slack (VIOLATED)

The accumulators of the inverse vertical engine started each vector by selecting zero, or the rounding
offset, in front of their adders. ``product_first`` drove that select on the 392 accumulator bits and
reached it at 254 ps through four buffers and an inverter (``eo_acc`` and ``eo_hold`` at -50.2 ps,
``odd_acc`` and ``odd_hold`` at -45.9 ps). The output stage selected its operands from the holds with a
one-hot quad decode, whose bits each had close to 300 loads, which left ``sum`` at -45.1 ps.

Fix
---

The change keeps every latency and the order of the phases. Only the place of each select moves.

* Operand selects. Each product operand is taken from a staged register, loaded in the cycle before the phase
  that reads it, and a two-way select passes the input beat instead in the phases that read it (0 and 1, or 0
  alone for eo). The odd ``a`` operand never comes from the input, so it has no select. The selects are driven
  by two flops of their own, ``live_pair`` and ``staged_eo_select``. Both hold other functions of the phase
  than ``source``, so that synthesis cannot merge them with it. ``source`` now drives only the ee term select,
  which comes after the multiples.
* Accumulator clear. The last phase of a vector, and reset, load the accumulators with zero or the
  rounding offset after the sums. The clear is then in parallel with the adders rather than in series with
  them. The first-phase select and ``product_first`` are gone.
* Output holds. After each quad the holds are permuted, so that lane i always adds ``ee_hold[i]``,
  ``eo_hold[i]`` and ``odd_hold[i]``. The ee holds are reversed, the eo holds reversed and inverted after
  quads 0 and 2, and the odd holds have their halves swapped after quads 0 and 2, with each half reversed
  and inverted after quad 1. The subtract carries come from two flags. The permutation selects sit in front
  of the hold registers, off the adder paths.

The staged registers add 48 flops to each engine, and the odd values of beats 1 and 3 are no longer held
(32 flops). The quick synthesis of the transform alone (the flow's synthesis script at the slow corner,
read with OpenSTA as in lane-size) gives:

.. list-table::
   :header-rows: 1

   * - figure
     - 7be8253 (lane-size)
     - b3690d2
   * - ``cclm_idct16`` horizontal, cells
     - 12,253
     - 12,541
   * - ``cclm_idct16`` vertical, cells
     - 12,537
     - 13,266
   * - transform, cells
     - 68,539
     - 70,086
   * - worst slack, inverse vertical eo product
     - 60 ps
     - 121 ps
   * - worst slack, inverse engines
     - 43 ps (output stage)
     - 108 ps (horizontal ``eo_acc``)
   * - worst slack, transform
     - 43 ps
     - 80 ps (forward vertical)

Results
-------

lane-08 comes within 5 ps of the period. Five endpoints fail, by 4.5 ps at most::

   worst slack max -4.5
   tns max -15.9
   worst slack min -4.0

The worst path is now in the forward vertical engine. It has the same shape as the old ones, from the first
phase flag ``ee_first`` through a tree of 56 and 26 loads into the accumulate, and it read +9.1 ps in lane-07::

   Startpoint: u_transform/u_vertical/ee_first[0]$_DFF_P_
   Endpoint: u_transform/u_vertical/odd_acc[0][76]$_DFF_P_
    56   60.0   59.0   33.8  152.0 v u_transform/u_vertical/_11087_/Y (INVx13_ASAP7_75t_L)
    26   22.7   50.3   70.3  222.3 v u_transform/u_vertical/place10452/Y (BUFx5_ASAP7_75t_L)
                              -4.5   slack (VIOLATED)

The worst inverse path is the horizontal engine's output adder, from ``eo_hold`` with no select (-4.0 ps).
The other failing inverse endpoints are the horizontal engine's ``eo_hold`` at -3.3 ps and ``eo_acc`` at
-0.7 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-07 (33893a8)
     - lane-08 (b3690d2)
   * - setup WNS at SS
     - -52.6 ps
     - -4.5 ps
   * - setup TNS at SS
     - -4,196 ps
     - -15.9 ps
   * - endpoints beyond -45 ps
     - 7
     - 0
   * - endpoints below 0 ps
     - 214
     - 5
   * - worst endpoint, inverse vertical engine
     - -50.2 ps (``eo_acc``)
     - +1.0 ps (``odd_acc``)
   * - worst endpoint, inverse horizontal engine
     - -52.6 ps (``ee_term``)
     - -4.0 ps (output sum)
   * - worst endpoint, forward vertical engine
     - +9.1 ps
     - -4.5 ps
   * - hold WNS at FF
     - -5.0 ps
     - -4.0 ps
   * - synthesized cells, lane
     - 107,259
     - 107,217
   * - synthesized cells, both inverse engines
     - 25,059
     - 25,955
   * - placed standard cells (taps apart)
     - 105,838
     - 104,131
   * - cell area (taps apart)
     - 15,288 um2
     - 15,134 um2
   * - utilization (cells, taps, macros)
     - 39.0%
     - 38.7%
   * - flops
     - 16,100
     - 16,162

The inverse engines grew by 896 cells in synthesis, while the scorer, which did not change, gave 792 fewer,
and the placed lane has 1,707 fewer cells. In both runs the worst hold path ends on a scan input pin (SI)
before any hold repair.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - transform testbench, 101 blocks against the model
     - pass, latencies 85, 165, 171 and 172 cycles, 141.7 cycles a pair sustained
   * - ``signoff run signoff/cclm_lane.toml --only bench``
     - pass, 11 of 11, ``pair_cycles`` 599.8
   * - ``signoff run signoff/sefton_cclm.toml --only bench``
     - pass, 11 of 11, ``pair_cycles`` 600.0
   * - ``signoff run signoff/cclm_lane.toml --only mutants``
     - pass, 2 of 2, four survivors

One survivor of the mutant check is in the changed engine: ``ee_negative[2]`` inverted in the inverse
vertical engine. The signs of that ee output over the four phases are -, +, +, -, so the inverted carries
add -1, +1, +1 and -1 and cancel in the sum, and the mutant cannot be seen at the outputs. The other three
(``read_b_tag`` in the transform, ``resgen_start`` in the scorer, a reset condition in the fit) lie outside
this change.

The latencies and pair cycles are those of lane-size, so the specification's tables under Transform and
Per-pair loop and the lane testbench's window stay as they are. The transform testbench was built under
``build/ifix/tb`` with the command of ``make transform-bench``.

Not run or not checked
----------------------

* The five endpoints that still fail were not fixed. The forward vertical engine's worst path starts at its
  first-phase flag ``ee_first``, as the inverse accumulators' did before this change, and that engine was
  not changed.
* The four-state, gate-level and equivalence checks of the sign-off were not run on the new engine.
* No clock tree, routing or hold repair was run on lane-08.
