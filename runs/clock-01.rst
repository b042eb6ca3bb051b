clock-01: balancing the lane's clock groups after the tree
==========================================================

The lane's stock tree spreads the registers' clock arrivals by about 110 ps at SS, since the builder balances the
270 clock gates' branches against the ungated registers only coarsely (lane-10). The tree stage then inserts 6,000 to
11,000 hold buffers, and the port registers miss sign-off's skew limit (65.3 ps against 45.5 ps, lane-12). A trial
with ``-balance_levels`` gave the same tree to the picosecond (lane-13).

Step
----

``flow/cclm_lane/balance.tcl`` (5dbd8c2) runs in the tree stage's hook after the memories' clock pins are hung on
the tree and before timing repair. It groups the registers by the clock gate or ungated leaf buffer above them (634
groups), takes the latest group's arrival at SS as the target, and chooses the delay stages for each group that meet
the target at both corners by least squares, as the top's own balancing does. Stages that every group below a
branch needs go ahead of that branch once, which cut the buffers from 1,457 to about 400. One buffer at the clock pin
makes the gated and ungated trees part below the port. A second round corrects what the first leaves. The procedures
that both levels use moved into flow/lib/clock_tree.tcl, unchanged, and were compared with the old ones on the lane's
database.

Results
-------

Measured on the lane-13 placement with the stock tree, before any repair, with placement parasitics and the clock
wires on M5:

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree
     - with the step
   * - register arrival at SS, min / 5% / 95% / max
     - 352.0 / 368.2 / 435.7 / 464.3 ps
     - 431.1 / 438.1 / 458.6 / 464.9 ps
   * - register arrival at FF, min / 5% / 95% / max
     - 208.9 / 215.9 / 255.2 / 283.6 ps
     - 261.0 / 265.1 / 279.3 / 289.2 ps
   * - port registers, worst distance from the mean at SS
     - 57.3 ps, 75 over 45.5 ps
     - 14.0 ps, none over
   * - setup WNS / TNS
     - -166.0 ps / -24.5 ns
     - -73.3 ps / -10.2 ns
   * - hold-violating endpoints at FF (scan inputs)
     - 3,614 (2,906)
     - 3,687 (3,165)
   * - hold TNS
     - -45.8 ns
     - -35.2 ns
   * - buffers added
     - none
     - 402
   * - trial hold repair, buffers inserted
     - 11,204
     - 11,363

The step fixes the spread and the port skew, but not the number of hold misses. At FF 86% of them are scan inputs,
and only a third of those lie between gated and ungated registers. Two neighbours on a chain whose clock paths part
high in the tree lose about 27 ps to the 5% derating on both branches even at zero skew, and the skew that the step
removed had helped half of such pairs. Chains ordered so that neighbours share a clock gate or leaf buffer are the
fix in view; it was not tried.

Not done
--------

The step has not run in a full tree stage. It raises the lane's mean arrival from about 407 to 448 ps at SS, so the
top's tree must be balanced again to the new lane views. The top's tree was not rebuilt with the moved procedures.
