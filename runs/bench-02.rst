bench-02: the two-picture rule and the deferral reach the top testbench
=======================================================================

Row 0 of a picture starts after the last step of the picture two before it (review row F3), and a picture
whose first luma block comes without ``first`` at its join is deferred until the previous picture ends (F4).
For each rule a copy of ``cclm_dispatch`` without it was made outside the repository from the frozen RTL and
run with every run of the top testbench. The first copy went through ``signoff run --only bench`` on a
configuration copy that names it, and the second through the same build and run commands by hand. Both copies
passed all seven top runs on the cases of 59e3e23. Each is now caught by a change
of picture sizes in an existing case, with no new run and no change to the testbench.

Two-picture rule
----------------

The first copy drops the term of ``join_blocked`` that holds a new picture while a slot of the picture before
the current one is active. It then creates the third picture's row 0 as a tentative row at the row lag, in
step 12 of top_workload, while the first picture is in its last step. The luma source offers a block of the
first picture there, so the copy defers the third picture until no slot of the second picture is active. The
second picture was one CTU in step 8, so the deferred start fell on step 13, where the rule puts it, and the
order did not change.

Such a dispatcher can only differ from the model if the second picture runs past the rule's step. Its row 0
starts in step 8 on lane 0, and the third picture must be free to join by step 12 on both the row lag and
lane 0. With this first picture the second therefore needs exactly four CTU columns and two CTU rows, and its last step must
hold a block after the third picture's first. The smallest such picture is 448x160 (70 blocks), which is now
the second picture of top_workload. The rule places the third picture in step 13 as before, and the copy
places it in step 14, behind the second picture's last block::

   error at cycle 115322: coeff beat 26048 (block 407, beat 0 of it): expected 2000000000000000000000000ffff0008,
   seen 0ffff0000ffff0000000000010006007a

Deferral
--------

The coverage report of the top listed the dispatcher's ``if (defer)`` and the deferred picture's term of
``join_blocked`` as never reached. In top_pictures the third picture would join in step 8, where only block 0
of the last CTU of the second picture's row 1 is left. Nothing remains behind the tentative row there, so the
dispatcher joins the picture without looking at the source, and the joined and deferred orders are the same.
A copy whose tentative row always joins passed every top run. The first two pictures of top_pictures now
trade widths (288x160 at QP 27, then 320x160 at QP 37), so that CTU holds two blocks and the deferral moves
the third picture behind the second of them. The copy fails::

   error at cycle 52098: coeff beat 6016 (block 94, beat 0 of it): expected 000000000000000000000000000000000,
   seen 200040002fffffffbfff6fff8fff9fefb

The model test ``test_top_cases_reach_the_picture_rules`` now also fails unless the second picture of
top_workload runs until the third one's first step and its deferral changes the order, and unless the
deferral of top_pictures changes the order. It fails on the old cases, and on a model without the two-picture
rule, as ``test_at_most_two_pictures_per_step`` does.

Results
-------

.. list-table::
   :header-rows: 1

   * - dispatcher
     - cases
     - test=workload
     - test=pictures
     - other five top runs
   * - without the two-picture rule
     - 59e3e23
     - pass
     - pass
     - pass
   * - without the two-picture rule
     - this change
     - fails at block 407 of 409
     - pass
     - pass
   * - tentative row always joins
     - 59e3e23
     - pass
     - pass
     - pass
   * - tentative row always joins
     - this change
     - pass
     - fails at block 94 of 96
     - pass
   * - frozen RTL
     - this change
     - pass
     - pass
     - pass

.. list-table::
   :header-rows: 1

   * - top bench
     - workload cycles
     - pictures cycles
     - simulated
     - ``pair_cycles``
     - coverage, lines and branches
   * - before, 59e3e23
     - 105,999
     - 52,751
     - 218 us
     - 601.5 (lane 1)
     - 99.4%, 98.9%
   * - after
     - 116,009
     - 53,231
     - 228 us
     - 602.7 (lane 2)
     - 99.6%, 99.1% (2,510 of 2,519 and 964 of 973)

Lane 2 rises from 600.1 to 602.7 cycles a pair, because the second picture's 32 blocks of steps 8 and 9 go
to lane 0 and share the input streams with lane 2's last whole CTUs. Lanes 0 and 1 are unchanged at 600.8
and 601.5.

Bench time
----------

``signoff run --only bench`` at two cores took 93.5 s for the top and 37.1 s for the lane. Most of it is the
build.

.. list-table::
   :header-rows: 1

   * - bench
     - Verilator
     - C++ compile
     - runs, side by side
     - runs, processor time
   * - lane
     - 4 s
     - 25 s
     - 7 s
     - 11.4 s
   * - top
     - 14 s
     - 58 s
     - 19 s
     - 37.3 s

Signoff sets Verilator's options and takes only defines and the timescale from the design description. It
compiles a long process of the testbench without optimization, and the top testbench's main process takes
11 s of the compile.

A top run costs 0.08 to 0.14 ms of processor time per clk cycle with the machine's load, and about the same
in every phase of a run. A profile of test=pictures puts 52% of the samples in the lanes and 26% in the
evaluation of about 1,200 edge triggers and the logic behind them, which the gated clocks of the RTL bring.
The testbench's own processes take about 3%. So only
fewer cycles save time, and each run's cycles follow from its case. The workload's first picture is the
smallest that keeps four lanes busy and reaches the two-picture rule, top_pictures has the smallest two
pictures with two CTU rows that can join, and the reset runs stop after 8 to 12 results. Polling STATUS every
50 cycles in place of 500 while a START waits saved 16 of the workload's 116,009 cycles, and was not kept.

Both benches were timed three times, before and after in turn, from the ``.log.cmd`` files of ``signoff run
--only bench``, one run after another. The testbench is unchanged, so before and after use the same program,
with the cases of 59e3e23 for before. The load average was 11.2 to 11.9 throughout.

.. list-table::
   :header-rows: 1

   * - round
     - lane, before
     - top, before
     - lane, after
     - top, after
   * - 1
     - 6.6 s
     - 21.2 s
     - 6.6 s
     - 22.4 s
   * - 2
     - 6.7 s
     - 20.3 s
     - 6.7 s
     - 21.5 s
   * - 3
     - 6.7 s
     - 20.3 s
     - 6.8 s
     - 22.3 s

Together the benches took 27.0 to 27.8 s before and 28.2 to 29.1 s after. The programs and cases of before
are those that took 47.6 to 57.6 s in run mutants-01 at a load of 7 to 8.5, so the machine's state sets the
figure far more than the load average shows. This change adds 10,010 workload cycles and 480 in
test=pictures, about 1 s.

.. list-table::
   :header-rows: 1

   * - top run
     - cycles, before
     - cycles, after
     - processor time, after
   * - workload
     - 105,999
     - 116,009
     - 10.1 to 10.9 s
   * - pictures
     - 52,751
     - 53,231
     - 4.4 to 4.6 s
   * - long_stalls
     - 47,547
     - 47,547
     - 4.0 s
   * - core_reset
     - 9,743
     - 9,743
     - 0.8 to 1.3 s
   * - axi_reset
     - 8,807
     - 8,807
     - 0.7 to 0.9 s
   * - both_resets
     - 8,759
     - 8,759
     - 0.8 s
   * - framing
     - 6,633
     - 6,633
     - 0.6 to 0.9 s

Checks
------

``signoff run --only lock,design,bench`` passes at both levels, and ``--only coverage`` at the top passes at
the figures above. The top's mutant check at two cores took 1,717 s and passes as before, with 28 of 30 and
18 of 20 caught, the same two control mutants proved equivalent and the same survivors 22, 29, 91 and 107::

   PASS  mutants      2 of 2 items passed, 1717 s

Nine mutants that test=long_stalls caught before were caught by test=pictures, which the check now runs
first, because it orders the runs by their measured time and the two take about 4 s each.

Not checked
-----------

* The gate-level runs were not run on the new cases.
* The lane's coverage and mutants were not rerun, since neither its testbench nor its cases changed.
* The copy without the two-picture rule was not tried with other seeds or offer rates in test=pictures,
  whose case does not reach the rule.
* Review rows R1, R8 and S5, the specification's throughput figure and the README's throughput row still give
  the earlier cases and 601.5.
