flat-02: flat timing with the lane of lane-15 inside the top of top-15
======================================================================

``make flat-timing`` ran the routed top of top-15 with four copies of the routed lane of lane-15, each level with
parasitics extracted from its routed database, at SS and FF in both modes, two sessions at a time at 2 threads, in
about 30 minutes. The verdict now holds the lane ports to the budgets of a874810. The top was built on lane-12's
views and balanced to that lane's insertion delay, and it still carries the arbiter before 4be46f7, so this run
measures what the new lane does to the old top, not a result to sign off. The memories have a typical view only.

::

   FLAT TIMING FAIL: setup at slow in func: WNS -313.3 ps
   FLAT TIMING FAIL: hold at slow in func: WNS -117.3 ps
   FLAT TIMING FAIL: hold at fast in func: WNS -114.4 ps
   FLAT TIMING FAIL: 1405 port figures miss their budget

The worst paths are the top's own, as in flat-01. At the lane edges no functional port misses setup in any copy.

.. list-table:: Port figures that miss their budget
   :header-rows: 1

   * - corner, mode
     - functional ports, hold
     - scan ports, setup
   * - SS, ``func``
     - 140
     - 32
   * - SS, ``scan_shift``
     - 166
     - 7
   * - FF, ``func``
     - 510
     - 32
   * - FF, ``scan_shift``
     - 511
     - 7

The hold misses are new. The lanes' registers now have a mean clock arrival of 871 to 889 ps at SS in the four
copies, against 795 to 813 ps with lane-12, because the balancing step brings every register to the latest group.
The top's tree was balanced to lane-12's 76 ps shorter insertion, so the top's registers launch into the lanes that
much early, and inputs such as ``result_out_credit`` and ``rst_n`` miss the hold budget of 0 by up to 66 ps at SS.
The top must be balanced again on the views of lane-15 (``build/cclm_lane/abstract``). The scan ports miss the
trial 318 ps in ``func`` (up to 529 ps over at SS) and, in ``scan_shift``, their 4 ns by up to 1.39 ns, as the lanes'
chains pass each other through lockup latches and the spine. They need budgets of their own.

Against flat-01, the same verdict with the trial budget of 35% gave 3,378 misses, most of them setup on the north
lanes' inputs, which the written budgets cover.

Again at SS in scan_shift, with the clock gates timed
-----------------------------------------------------

The kit's clock gates pass the clock only while ``ENA`` or ``SE`` is high, a condition that sta does not resolve
under case analysis, so in the sessions above every flop behind a clock gate was unclocked in ``scan_shift``::

   Warning: There are 78141 unconstrained endpoints.

and the verdict did not fail on it. The sessions now read a copy of the sequential libraries without that condition
and stop on any warning of ``check_setup`` (c7ba1eb). The slow ``scan_shift`` session was run again on the same
netlists and parasitics, with the scan budgets of 1329e7a, and found no unconstrained endpoint. Every scan port of
every copy meets its budget there::

   scan_in (in)          u_lane2          5392.5  7555.0  2162.5        5084.8    35.0  5049.8
   scan_out (out)        u_lane3           839.3  5330.0  4490.7         552.3     0.0   552.3
   FLAT TIMING FAIL: hold at slow in scan_shift: WNS -117.3 ps
   FLAT TIMING FAIL: 140 port figures miss their budget

The 140 misses are the functional ports' hold at the lane edges, as before, and the hold WNS is top-15's own. The
other three sessions were not run again.
