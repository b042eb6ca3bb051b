top-31: the top on the mended dispatcher and lane-23's views
=============================================================

The top was synthesized and placed from c9a2004, whose RTL is that of 0545a8d (the dispatcher's join decision,
the rows of a joined picture and the output flags in a core reset). The lane's routed views did not exist yet, so
synthesis, floorplan and placement ran on views that ``make lane-abstract`` wrote from lane-23's global route
(``ABSTRACT_ODB=build/cclm_lane/groute.odb`` with no SPEF, one corner a session), at one thread beside the lane's
detailed route. The lane's outline and pins are the same at every stage, so the placement stands for the routed
views too; only its timing-driven weights came from the earlier views.

Synthesis and placement
-----------------------

Synthesis gave 34,246 cells with the four lanes and the above-line memory as black boxes (top-16: 34,201). The
floorplan check passes 20 of 20 items on the placed top, the scan chains among them (12 lockup latches, chains 4 and
5 of 6,644 and 6,645 flops), and the gate passes. ``make top-timing`` on the placed top, ideal clocks::

   worst slack max -41.5
   worst slack min -111.8

The worst setup path runs from the chroma descriptor queue's read pointer through the dispatcher's join decision
into the framing error counter (``u_dispatch/framing_errors[16]``, 896.8 ps of logic against 855.3 ps required).
top-30 read +21.1 ps at this stage with the RTL before 0545a8d and lane-22's views. The mended join decision is the
likely cause of the difference; the old RTL was not placed on these views to show it. The hold figure is the lanes'
output arcs of the global-route views against ideal top clocks, which the tree stage balances.

Tree stage on the global-route views
------------------------------------

A first tree stage ran on the same views to see where the top stands before the routed views exist (one thread).
It aimed every group at lane 1's registers (821.8 ps at SS, 529.7 ps at FF) and its setup repair took the
framing error counter from -122.9 ps to 0.0 ps::

   clock: mean arrival clk 813.6 ps, aclk 830.6 ps, clk registers 369.9 to 847.3 ps, 90% within 788.0 to 843.4 ps
   [INFO RSZ-0094] Found 284 endpoints with setup violations.
       final |  72 |  8 |  0 | +0.1% | -30.845 | -1460.656 | u_chroma_in/skid_data[0]$_DFFE_PP_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

``make top-timing`` on it reads setup -3.1 ps and hold -30.2 ps, both at the chroma input's registers. The skid
and output registers of ``u_chroma_in`` hang on one branch (``clock_branch_band_registers_1_1``), whose leaves
arrive at 831 to 835 ps at SS and 531 to 535 ps at FF, about 20 ps after the tree's mean, from which the port budgets
count. With the 5% derate on an uncredited clock path, the hold of ``chroma_in_valid`` into ``skid_data[0]`` needs
about 85 ps of data path at FF and has 61 ps. The hold cells that the repair put on the data inputs (two HB4 on
``chroma_in_data[40]``, 243 ps at SS) then leave the output registers' setup at -3.1 ps. This is the window that
top-28 recorded, with the branch's late arrival on top of it.

Not run: the tree stage on the routed lane's views (the flow's ``do-cts`` on this placement, so that the new views
do not start synthesis again), global and detailed route, the ECO round, ``make top-abstract`` on a routed top and
the sign-off.

.. image:: top-31-place.png
   :width: 40%

The picture is the placed top (``make top-image`` on ``build/sefton_cclm/placed.odb``), the lanes drawn as the
global-route views' abstracts with their power pins, and the top's own cells in the spine and the south band.
