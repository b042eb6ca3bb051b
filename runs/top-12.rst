top-12: detailed routing of the top, stopped for memory
=======================================================

Detailed routing started from the global route of top-11 (``5_1_grt.odb``, no overflow) with the flow's router
on four threads, beside the lane's own detailed route on eight. It did not finish, so this run leaves no routed
top, fill, GDS, ECO round or DRC count.

The router wrote no database, so the layout it started from is the global route pictured in top-11.

What the router reached
-----------------------

Pin access took as long as in top-09, and the first iteration then went quickly to 10% and stalled at 30%::

   [INFO DRT-0084]   Complete 24471 groups.
   [INFO DRT-0267] cpu time = 00:54:35, elapsed time = 00:13:46, memory = 1676.87 (MB), peak = 1734.69 (MB)
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 51 violations.
       elapsed time = 00:00:19, memory = 3498.61 (MB).
       Completing 20% with 3626 violations.
       elapsed time = 00:07:11, memory = 14583.48 (MB).
       Completing 30% with 3626 violations.
       elapsed time = 00:07:11, memory = 14583.48 (MB).

Between 10% and 20% of the first iteration the router's memory grew from 3.5 GB to 14.6 GB, and for the next
eight to eleven minutes it printed nothing more. The kernel then ended it, because the lane's route beside it held 32 GB::

   Out of memory: Killed process 18728 (openroad.bin) total-vm:16712512kB, anon-rss:16307508kB ... oom_score_adj:1000

The top's router was started with a raised OOM score on purpose, so that the lane's route would be kept.

.. list-table::
   :header-rows: 1

   * - attempt
     - threads
     - reached
     - end
   * - 1
     - 4
     - iteration 0, 30%, 3,626 violations, 16.3 GB
     - ended by the kernel beside the lane's route (32 GB)
   * - 2
     - 2
     - pin access, 10,000 of 24,471 groups
     - stopped to start again on four threads once the lane's route ended
   * - 3
     - 4, at most 6 iterations
     - iteration 0, 30%, 3,626 violations, 15.8 GB
     - stopped, since the lane's next route had reached 27.8 GB with 4 GB of the machine left

The same figures in attempts 1 and 3 show that the router is repeatable here. The earlier estimate of 10 GB for
the top's route came from top-09, whose router was suspended at 8.4 GB early in its first iteration. The top's
detailed route needs more than 16 GB, so it can only run while the lane's route is not running.

Not run
-------

Fill, the final stage, the ECO round and the GDS were not reached. ``flow/sefton_cclm/eco.tcl`` was brought to the
lane's way of working for this round (setup repair capped at 300 iterations, one pass of hold repair, cells kept
off the macros, and the wires of every net whose pins changed removed so that the router routes those again), but
it has not run on a routed top. The lane's GDS (``build/cclm_lane/final.gds``) did not exist during this run.

Sign-off
--------

The checks that ``make top-signoff`` lists ran as one whole run, with the lane's per-corner views named by
``-D`` (``build/h6/signoff/full``). The checks on the RTL and the synthesized netlist pass, and every check that
reads ``build/sefton_cclm/final.odb`` fails, since that file does not exist::

   PASS  bench        11 of 11 items passed, 201 s
   PASS  coverage     3 of 3 items passed, 276 s
   FAIL  gatesim      0 of 8 items passed, 284 s
   PASS  mutants      2 of 2 items passed, 1184 s
   figures: bench_pair_cycles_lane0=600.8 bench_pair_cycles_lane1=601.5 bench_pair_cycles_lane2=602.7 bench_pair_cycles=602.7 synth_cells=33871

Lock, design, size and goals pass as well. Gatesim fails on the synthesized netlist too. From a random start
(seed 3) and from all ones, each of its seven runs stops at once on an assertion of the lane's neighbour memory
model::

   [2000] %Error: fakeregfile_64x64.sv:33: Assertion failed in sefton_cclm_tb.dut.u_u_lane3.u_neighbor.u_memory.u_macro.read_write_collision: 'assert' failed.

The early run on the global route of top-11 passes lock, the tap rule, sdc (21 of 21), constrained (19 of 19) and
exceptions (3 of 3), so the derates that failed on the placed lane's single view pass on the per-corner views. The
pending list now has a row for every check that the whole run fails. A run of those checks alone with the new
list gives each of them OPEN, and goals fails there only because bench, whose figure it reads, was left out.
