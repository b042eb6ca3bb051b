lane-11: detailed routing of the lane, stopped in its second iteration
=====================================================================

The global route of lane-10 (no repair after global routing) went into the flow's detailed routing at 8 threads.
The router's first iteration took 66 minutes, peaked at 33.5 GB and left 30,654 violations. The second iteration
reached 10% in 11 minutes, which put the end of routing well past the time left in the session, and the run was
stopped there. No routed database, GDS or SPEF exists from this run, so it has no layout picture of its own; the
global route it started from is pictured in lane-10.

Router's lines
--------------

::

   [INFO DRT-0199]   Number of violations = 30654.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0      0    225      0    229      0      5      0
   EOL                  0      0   1312      0    305      0    485      0     15      0      0
   Metal Spacing       89      0    604      0   1975      0    745      0    286      0      3
   Min Area             0      0      0      0      0      0      5      0      0      0      0
   Recheck             19      0   5444      0   3173      0    554      0     68      0      2
   Short                0      3   2075     60    759     24    167     27    119      3      2
   eolKeepOut           0      0   9066      0   1081      0   1653      0     72      0      0
   [INFO DRT-0267] cpu time = 08:31:01, elapsed time = 01:06:13, memory = 31740.29 (MB), peak = 33472.95 (MB)
   Total wire length on LAYER M2 = 140880 um.
   Total wire length on LAYER M3 = 298722 um.
   Total wire length on LAYER M4 = 94056 um.
   Total wire length on LAYER M5 = 41241 um.
   Total wire length on LAYER M6 = 1422 um.

Diagnosis
---------

M2 and M3 carry 440 of the 576 mm of wire and 24,000 of the violations, mostly end-of-line keep-outs, rechecks
and shorts on M2. Global routing had used M2 at 36% and M3 at 46%, but M4 at 16%, M5 at 10% and M6 at 0.4%
(lane-10), with the platform's flat adjustment of 0.25 on every layer. Long nets thus stay on the two densest
layers, where the router spends its time. The global router is now given less of M2 and M3 (0.6 and 0.5) and
more of M4 to M6 (0.15) by a hook before global routing (flow/cclm_lane/pre_global_route.tcl), so that its
layer assignment sends the long nets up. A global route of the same tree database with the hook, at 8 threads,
moved about a fifth of the demand from M2 and M3 to M4 and M5, for 0.7% more wire and no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              379481        193009           50.86%             0 /  0 /  0
   M3              733983        399328           54.41%             0 /  0 /  0
   M4              940042        214176           22.78%             0 /  0 /  0
   M5              932804        195244           20.93%             0 /  0 /  0
   M6              620444          6352            1.02%             0 /  0 /  0
   Total          3606754       1008109           27.95%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 770806 um

.. list-table:: Global routing demand by layer
   :header-rows: 1

   * - layer
     - flat 0.25 (lane-10)
     - 0.6, 0.5 and 0.15
   * - M2
     - 281,576
     - 193,009
   * - M3
     - 505,125
     - 399,328
   * - M4
     - 131,632
     - 214,176
   * - M5
     - 83,620
     - 195,244
   * - M6
     - 2,318
     - 6,352
   * - wire length
     - 765.3 mm
     - 770.8 mm

The lane's flow now uses the hook. Its detailed route was started on that global route at 8 threads and stopped
at half its first iteration, at the end of the session, so only the router's running count can be compared. The
machine was quieter during the second run, so its times are not a fair comparison:

.. list-table:: Router's first iteration, running count of violations
   :header-rows: 1

   * - share of the die done
     - flat 0.25
     - 0.6, 0.5 and 0.15
   * - 30%
     - 6,337 at 9:24
     - 5,815 at 6:55
   * - 50%
     - 6,337 at 20:33
     - 5,815 at 15:00
   * - 100%
     - 21,394 at 66:05 (30,654 after the iteration's last pass)
     - not reached

Whether the hook shortens the whole route has not been measured.

Not done
--------

The detailed route, fill, GDS, extraction, the ECO stage, the routed lane's views and the lane's full sign-off run
did not happen in this pass. The memory figure (33.5 GB at 8 threads) fixes how much else can run beside the
lane's router: at most about 10 GB.
