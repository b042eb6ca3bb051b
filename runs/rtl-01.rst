rtl-01: why the rtl check found lane registers different while equivalence passed
===================================================================================

The full sign-off run of lane-12 failed the rtl check, which compares the final netlist with the RTL register by
register, while the equivalence check against the synthesized netlist passed 6 of 6::

   fail registers: 1572 of 16253 registers' next states differ from the RTL: u_score.g_lane[0].pair_sum[1][0], ...
   error macros: 1 of 1012 macro inputs are undecided, with differences elsewhere: u_transform.u_transpose_a.u_macro/ren_in

Cause
-----

The check pairs registers by name, and synthesis had given some flops the names of other RTL registers.

* Yosys widens small register arrays whose words are written together. ``pair_sum`` in ``u_score`` (eight words of
  16 bits) became two words of 64 bits, and its flops were named after the wide words, so the netlist's
  ``pair_sum[1][k]`` holds the RTL's ``pair_sum[4][k]``. Eighteen arrays were widened. Names collide where two or
  more wide words remain: ``pair_sum`` and ``odd_acc`` in the four transform engines. These give the 62 bits that
  differ, and everything they feed could then not be proved.
* A ``case`` on ``step_d2`` in ``u_neighbor`` became a ROM, which absorbed the register into its read port, so 10
  unnamed flops stand for it and the 488 slot bits behind it had no partner.
* Thirteen transform flops (add flags and one rounding bit) load 1 on their first load and never change, so
  synthesis replaced them by a constant, while the RTL's copies start free.

No functional mismatch was found. ``u_score`` and ``u_transform`` were simulated against their synthesized netlists in
lockstep with random inputs (4 seeds, 500,000 and 200,000 cycles) without a single output difference, and a netlist
with one gate inverted failed at once (75,416 and 2,707 differences). The netlist's ``pair_sum[1]`` equalled the
RTL's ``pair_sum[4]`` in every cycle. The gate-level runs of the lane's synthesized and routed netlists pass
(runs/gatesim-01).

Fix
---

* The flow maps register arrays to flops before Yosys can widen them (``flow/lib/synth_canonicalize.tcl``,
  ``SYNTH_CANONICALIZE_TCL``), so every flop keeps its RTL name and ``step_d2`` stays a register. The lane grows from
  107,220 to 108,061 cells (+0.5% of area). ``memory -nowiden`` alone gave 107,642 cells but kept the ROM, and was not
  taken.
* The thirteen constant flops are listed under ``[[retimed]]`` in signoff/cclm_lane.toml, so that what they feed rests
  on the check's random runs.

.. list-table:: ``signoff run --only rtl``
   :header-rows: 1

   * - netlist
     - registers
     - macro inputs
     - time
   * - routed lane of lane-12
     - 1,572 of 16,253 differ
     - 1 undecided
     - 3,422 s (in the full run)
   * - floorplanned netlist of the fixed flow
     - 374 of 16,673 differ, all behind 25 registers without a partner
     - 1,012 proved
     - 722 s
   * - the same, with the ``[[retimed]]`` entry
     - pass, 7 of 7 (499 of 51,200 points rest on 64 random runs)
     - 1,012 proved
     - 2,017 s

The routed lane still comes from the old flow, so its rtl check fails until the next lane pass. Timing of the fixed
netlist was not measured, and the top, whose synthesis reads the same hook, was not checked.
