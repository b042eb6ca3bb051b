top-15: the top routed, filled and streamed to GDS
==================================================

The global route of top-11 (``build/sefton_cclm/groute-11.odb``, 0ae491e, on the views of the routed lane of lane-12)
went into the flow's detailed router alone on the machine at 10 threads, with the iterations capped at the fifth
(``DETAILED_ROUTE_END_ITERATION = 4``) so that the run would end within the session. Fill, the final report, and the
GDS merge with the lane's GDS (``build/cclm_lane/final.gds`` of lane-12) followed. The products are
``build/sefton_cclm/final.{odb,gds,spef}``.

.. image:: top-15-route.png
   :width: 40%

The picture is the flow's own routing view of the final stage, reduced. The lanes are drawn as their abstracts. Every
white cross is one of the router's open violations.

Router's lines
--------------

The violations fell from 15,901 after the first iteration to 6 after the fifth::

   [INFO DRT-0199]   Number of violations = 15901.     (iteration 0, 20.9 min)
   [INFO DRT-0199]   Number of violations = 1799.      (iteration 1, 29.0 min)
   [INFO DRT-0199]   Number of violations = 26.        (iteration 3)
   [INFO DRT-0199]   Number of violations = 6.         (iteration 4)
   [INFO DRT-0267] cpu time = 08:59:58, elapsed time = 01:11:37, memory = 20013.94 (MB), peak = 23228.12 (MB)
   Elapsed time: 1:20:17[h:]min:sec. CPU time: user 35589.36 sys 1044.77 (760%). Peak memory: 23785596KB.

The six left are one short between VDD and a signal net on M3, one spacing and end-of-line pair on M3, and three
rechecks of one net, all in the spine. The first iteration gave the same running counts as top-14 at 6 threads
(3,626 at 20%, 5,941 at 60%), so the router is repeatable across thread counts here, and took 20.9 minutes
against 36.7. Its memory grew only from 21.0 to 23.2 GB with the extra threads.

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - pin access
     - 6.6 min
   * - iterations 0 to 4
     - 71.6 min
   * - fill, final report, GDS merge
     - 11 min

The flow's own drop analysis in its final report read 6.4% on VDD and 6.1% on VSS. It feeds the grid in its own way
and is not the sign-off figure, which uses the bumps as sources.

The final stage warned on reading its SPEF that nodes such as ``clock_branch_gate74_1_1:18`` name no pin. These are
internal nodes of nets whose names equal the names of the top's own clock buffers (post_cts.tcl), which the reader
then takes for instance pins. Whether sign-off's extraction reads them the same way is answered by its parasitics
check below.

Sign-off
--------

See the sign-off section added with the results of ``signoff run signoff/sefton_cclm.toml`` on this database.

Not done
--------

No ECO round: the ECO's detailed route on the whole top would take about as long as this route again, which did
not fit in the session. The six router violations stand.
