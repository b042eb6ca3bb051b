mutants-01: better tests for the mutant survivors, and a top case with all four lanes busy
==========================================================================================

The mutant check of ``signoff run --only bench,mutants`` draws 30 mutants over all modules and 20 more in
control logic at each level, and runs every testbench run on each. At f808414 four mutants survived at each
level. Each survivor was rebuilt by hand in a copy of the RTL under ``build/h2`` and simulated with the
testbench, first to find an input that reaches it and then to see the new run fail on it. The draw and the
check's settings are unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - all modules
     - control logic
     - survivors
   * - lane, before
     - 31de063
     - 29 of 30
     - 17 of 20
     - 29, 99, 101, 108
   * - lane, after
     - a4b4c91
     - 29 of 30
     - 19 of 20
     - 29, 101
   * - top, before
     - 31de063
     - 28 of 30
     - 18 of 20
     - 22, 29, 91, 107
   * - top, after
     - f550125
     - 28 of 30
     - 18 of 20
     - 22, 29, 91, 107

The check's proof replaced two control mutants at each level as equivalent (lane 92 and 105, top 105 and
106) and drew others in their place. Both lane survivors and two of the top's are equivalent in effect too,
as argued below, but the proof does not finish on them at this size, so they stay survivors.

New runs
--------

.. list-table::
   :header-rows: 1

   * - run
     - content
     - fails on
   * - lane ``+test=pictures +case=lane_pictures +seed=9``
     - two pictures on lane 0, the above line taking 3% of requests, the coefficient queue freeing an entry in
       every fourth cycle, and the coefficient stream held for 1,500 cycles before the first beats of the last
       block of the first picture and of the first block of the second
     - 99, and the downsampler's line flag stuck at 1 (top mutant 91, which the lane's draw does not hold)
   * - lane ``+test=reset_short +case=lane_row +seed=8``
     - twenty resets of 2 cycles, one cycle apart, 26 to 45 cycles after coefficient beat 40, where the second
       block's fits are in flight; the first block after each reset waits 250 cycles for its above-line reads
     - 108
   * - top ``+test=lanes +case=top_lanes``
     - an 800x416 picture whose CTU row 3 starts while row 0 is in its last CTU, run until lane 3 has delivered
       four results, with every lane delivering one between lane 3's first and fourth
     - no survivor; its own check fails on top_workload and top_narrow, which do not reach lane 3 or keep the
       lanes busy together

The lanes run stops after 210 of the 325 blocks, at cycle 62,370, with lanes 0 to 3 all delivering results
between results 195 and 209.

Lane survivors
--------------

99, ``enable_out`` stuck at 1 on the transform's ``read_b_tag``. The tag pipe then shifts while the inverse
horizontal pass is stalled. A stall happens only when the reconstruction has not started the next block as
its inverse residual arrives, and the tag changes only between rows of four beats, so the mutant shows only
if the stall begins with the last beat of a row in the pipe's second stage. On an instrumented copy the stalls
of the existing runs began with beat 2 there. Slow above-line writes delay the reconstruction's start after a
block with above-line writes, and a coefficient queue that frees an entry only in every fourth cycle slows
the writes of the second transpose memory, so its reads wait and leave gaps. With that, 7 of 12 seeds put
beat 3 there (random pops on every stream did so in 2 of 120), and the mutant then places part of block
15's inverse residual in the wrong row::

   error at cycle 11054: recon beat 976 (block 15, beat 16 of it): expected 00000000000003824a3a6453923d42a38,
   seen 00000000000003824c3a6433923f42a39

108, the fit's ``valid`` pipe without reset. A reset of 16 cycles outlasts the 9 stages of the pipe, so a
fit in flight at a reset completes during it, when the scorer and the controller are still in reset. A reset
of 2 cycles lets it complete afterwards. Its ``done`` then marks a component as loaded in the scorer, which
scores the first block after the reset with the second block's models if that block's own fits come late.
The mutant fails at 32 to 39 cycles after coefficient beat 40, and the run sweeps 26 to 45::

   error at cycle 6877: coeff beat 0 (block 0, beat 0 of it): expected 2000000000000000000000000ffff0001,
   seen 2000000010000000100020009fff0ffef

29, ``ee_negative[2]`` inverted in the inverse vertical engine (equivalent). Output y = 2 of the ee
accumulator adds one term in each of a vector's four phases, with the constants T[8][2] = -64,
T[12][2] = 83, T[0][2] = 64 and T[4][2] = -36. A negative term is added as the inverted magnitude product
and a carry of 1 from ``ee_negative``. The inversion itself depends on the constant and not on
``ee_negative``, and ``source`` is one-hot in every phase, so the mutant changes the carries only, from 1, 0,
0, 1 to 0, 1, 1, 0. The accumulator then differs by -1, 0, +1 and 0 after the four phases. The phases of a
vector always run in order: a phase is accumulated only with ``product_valid``, which follows the beat count,
and a reset clears the count, the tail, ``product_valid`` and the accumulator together. The accumulator is
read only through ``ee_next`` in the last phase, where the sum is equal modulo 2^24, and the intermediate
values reach no other register. No input can show the mutant.

101, ``resgen_start`` stuck at 1 at the controller (equivalent under the lane's pipeline order). The lane
ports then rewrite both entries of the first-flag queue in every cycle with the first flag of the block
last scored, so the flag on beat 0 of block j is right whenever that beat leaves after block j is scored and
before block j+1 is. It cannot leave before, since its residual follows the scoring. It cannot leave after,
because block j+1 is filled only once block j-1 is reconstructed, and block j-1's inverse transform shares
the transform's middle stage with block j's quantization, which stops while block j's first beat waits for a
credit. With the coefficient stream held at that beat for 1,500 cycles, block j+1 was scored 310 cycles
after the beat left, and 43 cycles after it without the hold. The first block after a reset has no block
j-1, but its first beat is the lane's first coefficient beat and always has a credit, and it too left 43
cycles before the next block was scored. Twelve seeds of the stalls test on lane_pictures pass on the
mutant.

Top survivors
-------------

22, ``read_pending`` stuck at 1 in the neighbour memory of lane 0 (equivalent). The macro changes its read
data only on a read, so ``read_data`` in both versions holds the macro's data of the cycle before, except
after a read taken by the macro in a cycle with ``rst_n`` low, and then only until the next read. The three
readers of this memory (``fill_read_d2`` and ``line_read_d2`` in the neighbour unit, ``left_read_d2`` in the
downsampler) capture ``read_data`` only in the second cycle after their read, through flags that a reset
clears, and that read sets ``read_pending`` in the original. The mutant only opens the data register's clock
gate in cycles where nothing uses it.

29, ``block_done`` inverted in the recon collector (not equivalent, not caught). It feeds only the
dispatcher's count of blocks whose recon beats are outstanding, which holds the dispatcher when it reaches
``ORDER_DEPTH`` = 32. That count never comes near 32, because each lane's recon queue holds 8 beats and a lane
stalls behind it; on an instrumented copy it reached 10 in the workload and lanes runs, 8 in the pictures run
and 6 in the long-stall run. With the mutant it counts down in almost every cycle and passes 32 about once in
64 cycles, where the dispatcher holds its next block for one cycle. The data and the order of every output
stay the same, and only the cycle in which an input beat is taken can move. A check against a cycle-exact
reference of the input readies would see it, and neither testbench has one.

91, the downsampler's ``line`` flag stuck at 1 in lane 1 (not caught at the top). Every block then writes
the line filter of its last luma row into the line slot of its column parity. That overwrites only a line
still to be sent, which happens at the end of a CTU row whose last CTU is one or three block columns wide,
when the lane's next block is downsampled before the row's last block has sent its line. The lane pictures
run does this and fails on it::

   error at cycle 16900: above-line write 64 (block 19, entry 0): expected 1a480639 at 64, seen 1a4805fe at 64

At the top, lane 1 must take its next row straight after a row that writes the line, and the row below must
then read it. That needs two pictures, the first of three CTU rows and six CTU columns and the second of two
rows joining it, at least about 96,000 cycles, which the time limit does not allow. The dispatcher's order
also puts other lanes' blocks between the two rows, so even that case may not reach it. No such top case
was built.

107, ``slot_last_bx`` loaded during a reset in the dispatcher (equivalent). The register is read only through
``lane_sel`` for a slot that is active (``block_inside`` needs ``slot_found``, and the descriptor is pushed
only with ``emit``). Reset clears ``slot_active``, and the only write, at row creation, sets the slot active
in the same cycle, so a value loaded during a reset is overwritten before it is read.

Simulation time
---------------

The benches were timed with ``signoff run --only bench`` at 31de063 and at fdb44a3, one after the other on a
machine loaded by other runs. CPU time varies with the load, so the simulated time is given as well.

.. list-table::
   :header-rows: 1

   * - bench
     - runs
     - simulated
     - CPU time
   * - lane, before
     - 8
     - 287 us
     - 9.7 s
   * - lane, after
     - 10
     - 350 us
     - 10.9 s
   * - top, before
     - 7
     - 183 us
     - 29.3 s
   * - top, after
     - 8
     - 240 us
     - 30.5 s

The pictures run was timed with random pops on every stream (20 us), and takes 19 us as committed. At the load
of the CI run at f808414 (7.0 s and 27.2 s), the simulated times give about 8.5 s and 35.7 s after, 44 s
together. The lanes run alone takes 57 us of the top's 240.

The lanes run cannot be short. CTU row 3 starts in step 6 at the earliest, and each of the six steps before
it takes a whole CTU of 16 blocks on some lane, about 9,600 cycles, so the run needs about 60,000 cycles.
Together the two benches are over 40 s. The lanes run could instead become the workload run's first picture
(800x448, 109,035 cycles against 67,315), which costs about 20,000 cycles less, but then lane 1 measures
602.2 cycles a pair with four lanes sharing the input streams, and ``pair_cycles`` would no longer be the
600.0 of the present workload.

Four lanes in the workload run
------------------------------

After the lanes run was added, the two benches took 11.8 s and 33.1 s, 44.9 s together, with each run's
command timed one after another at a load near 7. The lanes run spent 57 us of the top's 240 us reaching lane
3, while the workload run measured the throughput on a picture of three CTU rows that never used lane 3.

At b4aad14 the workload's first picture is 832x416 at QP 32, four CTU rows and seven CTU columns, so its row
3 starts in step 6 while row 0 is in its last CTU. The workload run fails before it sends the case unless
every lane delivers a result between lane 3's first and fourth, which is the lanes run's check, and it still
compares every beat of the whole case with the model. The lanes run and top_lanes are gone. A width of 800,
as in top_lanes, leaves one block in the first picture's last step, and the model test
``test_top_cases_reach_the_picture_rules`` then fails, because a third picture started in that step would not
change the order. 832x416 keeps two blocks there for 3,036 cycles fewer than 800x448. The new check failed on
the old 576x288 case and on top_narrow::

   error at cycle 17: the case sends fewer than four blocks to lane 3
   error at cycle 17: lanes 1000 deliver results between results 48 and 51

It passes on the new case with lane 3's results 195 to 211 leaving in cycles 59,212 to 62,402. Four lanes
now share the input streams during the measurement, so lane 1 reads 601.5 cycles a pair (lanes 0 and 2 read
600.8 and 600.1), where the 576x288 picture gave 600.0. The lane bench is unchanged at 599.8.

.. list-table::
   :header-rows: 1

   * - top bench
     - runs
     - workload cycles
     - simulated
     - mutants
     - coverage, lines and branches
   * - before, f550125 and c5b19ef
     - 8
     - 67,315, and 62,370 in the lanes run
     - 240 us
     - 28 of 30, 18 of 20
     - 99.4%, 98.9%
   * - after, b4aad14
     - 7
     - 105,999
     - 218 us
     - 28 of 30, 18 of 20
     - 99.4%, 98.9%

The survivors stay 22, 29, 91 and 107, and the proof again replaced two control mutants as equivalent.

Both benches were then timed three times, before and after in turn, from the ``.log.cmd`` files of
``signoff run --only bench``, with the cases of the earlier commit for the earlier binaries. The load
average was 7.2 to 8.6 throughout, above that of the first measurement, and CPU time moved with it.

.. list-table::
   :header-rows: 1

   * - round
     - lane, before
     - top, before
     - lane, after
     - top, after
   * - 1
     - 12.1 s
     - 40.1 s
     - 13.2 s
     - 38.2 s
   * - 2
     - 13.0 s
     - 39.6 s
     - 11.1 s
     - 36.4 s
   * - 3
     - 13.3 s
     - 47.0 s
     - 15.8 s
     - 41.9 s

The lane bench is the same before and after, so its spread is that of the machine. The top saves 5% to 11%,
about what its simulated time gives, and the two benches are still over 40 s together: 47.6 to 57.6 s at
this load, and an estimated 42 s at the rate of the first measurement (44.9 s less 9% of the top's 33.1 s).
The lane bench simulates 350 us at about 0.03 s per us and the top 0.10 to 0.17 s per us, so what is left lies
in the top's pictures and long-stall runs (48 us and 43 us), whose cases are near their smallest for what
they check.

Not checked
-----------

* The hit of mutant 99 depends on the seed: 7 of 12 seeds of the pictures test reach it, so a change of the
  lane's timing can lose it.
* Mutant 91 has no top case, and mutant 29 no cycle-exact check.
* Coverage was run at c5b19ef, before the pictures run's pops became periodic: lane 99.1% of lines and 98.4%
  of branches, top 99.4% and 98.9%. The gate-level runs and the transform's unit bench were not run on these
  changes.
