gatesim-01: gate-level runs held off the memory collision check until reset
==========================================================================

Every gate-level run of the lane-12 sign-off stopped at the first clock edge from an all-ones start::

   fail synth/test=workload,case=lane_row: fails from ones: %Error: fakeregfile_128x64.sv:33: Assertion failed in
   cclm_lane_tb.dut.u_u_cr_memory.u_macro.read_write_collision

The memory models carried the read/write collision assertion. A model has no reset, so the assertion sampled the
enables and addresses from the start state, before the first reset edge had cleared the registers that drive them.
The RTL's own assertions are armed only after the first reset, and the netlists keep none of them, so the models'
assertion was the only one left in a gate-level run.

Fix
---

The assertion moved into the two register-file wrappers (``cclm_rf64x64``, ``cclm_rf128x64``), armed after the
first reset like the other RTL assertions, at cbc3184. The models still return unknown bits on a collision read
where the mask is set. The above-line memory is single-port and never had the assertion. The RTL is frozen, and the
reason for this change is the failing gate-level runs.

Synthesis drops assertions, so the netlist does not change. Each wrapper was synthesized before and after with the
flow's front-end options, and the written netlists were identical byte for byte.

The moved assertion was seen to fail on a bad input. A throw-away testbench (not kept) drove both wrappers into a
collision on every edge before and during a 10-cycle reset, which passed, and into one after the reset, which failed::

   [51] %Error: cclm_rf64x64.sv:73: Assertion failed in collide_tb.u_rf64.read_write_collision: 'assert' failed.
   [51] %Error: cclm_rf128x64.sv:73: Assertion failed in collide_tb.u_rf128.read_write_collision: 'assert' failed.

Results
-------

.. list-table::
   :header-rows: 1

   * - check (``signoff run --only``)
     - before (lane-12)
     - after (cbc3184)
   * - lane gatesim, lane-12's synthesized and routed netlists
     - 0 of 20 runs
     - 20 of 20 runs, each from three random starts and from all ones (592 s)
   * - top gatesim, synthesized netlist
     - stops at the start from seed 3 and from all ones
     - 7 of 7 runs from every start; the final netlist does not exist yet
   * - lane bench, top bench
     - pass
     - pass, pair cycles 599.8 and 602.7
   * - lane mutants
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20, the same draw with the same verdicts
   * - lane coverage
     - 99.1% lines, 98.4% branches
     - unchanged

The top's mutants and coverage were not run for this change; CI runs them.
