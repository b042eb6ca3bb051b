top-30: the top through global routing on lane-22's views
==========================================================

The top synthesized, placed, taken through its tree stage and globally routed again from a484003, on the views
that ``make lane-abstract`` wrote from lane-22's routed lane (slow, typical and fast, one corner a session). The
stages ran at 6, 8 and 10 threads, in 17, 7 and 29 minutes, the placement beside CI and the others alone. Its detailed route
has not run.

Placement
---------

The floorplan check passes 20 of 20 items on the placed top, the scan chains among them (12 lockup latches, chains
4 and 5 of 6,644 and 6,645 flops). ``make top-timing`` on the placed top, ideal clocks and placement estimates,
reads setup +21.1 ps at SS (``u_dispatch/framing_errors[15]``), against -17.4 ps for top-16.

Tree stage and global route
---------------------------

::

   clock: lane insertion delay 458.7 ps slow, 285.1 ps fast
   clock: mean arrival clk 862.4 ps, aclk 876.1 ps, clk registers 393.8 to 906.6 ps, 90% within 840.6 to 899.7 ps
   clock: at the fast corner clk 548.2 ps, aclk 556.7 ps, clk registers 247.6 to 580.3 ps, 90% within 529.7 to 577.8 ps
   [INFO RSZ-0032] Inserted 17 hold buffers.
   [INFO GRT-0018] Total wirelength: 621173 um
   worst slack max -1.29
   worst slack min -14.73

.. list-table:: Tree stage and global route (placement parasitics after the tree, global-route parasitics after
   the route's repair hook)
   :header-rows: 1

   * -
     - top-28 (lane-16's views)
     - top-30 (lane-22's views)
   * - mean arrival of clk, SS / FF
     - 841.9 / 530.7 ps
     - 862.4 / 548.2 ps
   * - aclk after clk, SS
     - 12.5 ps
     - 13.7 ps
   * - after the tree's repair, setup / hold
     - -29.3 / +5.0 ps
     - 0.0 / -4.0 ps (``make top-timing`` on the tree database)
   * - after the global-route hook, setup / hold
     - -7.5 / -11.4 ps
     - -1.3 / -14.7 ps
   * - global route
     - no overflow, 621,766 um
     - no overflow, 621,173 um

The tree is about 20 ps longer at SS than top-28's, as the lane's insertion delay in its slow view is. The
worst hold endpoint after both repairs is again the chroma input's skid register ``u_chroma_in/skid_data[0]``,
whose window the top-28 record explains; the hook's hold pass stopped there with RSZ-0064 after 70 buffers.
The setup figure after the tree is the lockup latches' time borrowing at 0.0 ps.

.. image:: top-30-groute.png
   :width: 40%

The picture is the globally routed top (``make top-image`` on ``build/sefton_cclm/groute.odb``), the lanes drawn as
their abstracts with their power pins, and the top's own cells in the spine and the south band.
