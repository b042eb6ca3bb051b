top-14: the top's first detailed routing iteration, alone for half an hour
==========================================================================

The global route of top-11 (``build/sefton_cclm/groute-11.odb``, no overflow) went into the flow's detailed router at
6 threads, uncapped, while the lane's next placement, tree and global route (lane-13) took 2 to 4 GB beside it. It was
started to learn whether the top's route can finish before the lane's router needs the memory, and it was stopped by
hand in its second iteration when the two routers together held 46.4 of the machine's 47 GB.

Router's lines
--------------

The first iteration ended after 36.7 minutes with 15,901 violations, at a peak of 21.0 GB::

   Completing 20% with 3626 violations.   elapsed time = 00:06:26, memory = 14595.52 (MB).
   Completing 70% with 7887 violations.   elapsed time = 00:23:02, memory = 18521.18 (MB).
   Completing 100% with 9608 violations.  elapsed time = 00:36:39, memory = 19960.82 (MB).
   [INFO DRT-0199]   Number of violations = 15901.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing      476      0    332      0    896      0    101      0     10      0     22      0      8
   Recheck             18      0   3264      0   2406      0    540      0     57      0      4      0      4
   Short                0      1   1330     70    669     23    157     24    252      0     24      6     57
   eolKeepOut           0      0   2832      0    673      0    384      0     30      0      3      0      3
   [INFO DRT-0267] cpu time = 03:08:50, elapsed time = 00:36:44, memory = 19961.29 (MB), peak = 21024.36 (MB)
   Total wire length = 577785 um.

The pauses at 20% and 70% that looked like a stall in top-12 are batches of slow regions: all six threads stayed busy
through them. The second iteration had reached 10% with 15,825 violations at 20.6 GB after half a minute when it was
stopped.

.. list-table::
   :header-rows: 1

   * - run
     - threads
     - reached
     - peak memory
   * - top-12
     - 4
     - 30% of the first iteration
     - 16.3 GB, ended by the kernel
   * - top-14
     - 6
     - the first iteration (36.7 min, 15,901 violations) and 10% of the second
     - 21.0 GB, stopped by hand

Conclusion
----------

The top's route needs about 21 GB and at least three iterations of about half an hour each before its violations
fall, so it fits beside nothing larger than 20 GB and cannot run beside the lane's router (about 34 GB). It has to
run on its own after the lane's route, with its global route redone on the lane's final views. No database was
written, so this run has no picture; the global route it started from is pictured in top-11.
