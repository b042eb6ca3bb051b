top-29: the top's ECO round on top-28, stopped in its route
============================================================

The routed top of top-28 taken through the ECO stage at 5a68295 (repair session ``flow/sefton_cclm/eco.tcl``,
route session ``flow/lib/eco_route.tcl``) on lane-17's views, in the work folder of top-28. The repair session
ran to its end; the route session was stopped after its incremental pass, to give its memory to the lane's
round (lane-18). No database of the round's route exists.

Repair
------

The session timed the routed top on its own extraction as sign-off had (setup -25.5 ps at SS, hold -13.5 ps at
FF). Hold delay cells at the top's inputs now count as port buffers, so the round buffered 7 ports
(``axi_bresp[0]``, ``axi_rresp[0]`` and ``scan_out[0]`` to ``[4]``) instead of the 200 that the stopped round of
top-28 had listed::

   eco: before, setup -25.5 ps, hold -13.5 ps
   eco: 203 drivers over 290.0 ps to upsize
   eco: 7 ports buffered
   [INFO RSZ-0051] Resized 29 instances: 12 up, 0 up match, 0 down, 17 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   eco: 471 hold endpoints buffered with HB1xp67_ASAP7_75t_R, 7 left for their setup slack, worst hold now -14.4 ps
   [INFO RSZ-0046] Found 440 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: 1268 changed nets and 0 more to route again

Setup repair stopped at -5.6 ps on the above-line memory's ``order_errors[0]``, as in top-28's stopped round.
In top-28's round the resizer's hold pass had inserted one buffer for 619 endpoints under its 5 ps margin, so the
round now puts a delay cell ahead of each endpoint under 4 ps whose setup slack is over 40 ps, on that pin alone
(``buffer_hold_endpoints``). It placed 471 and left the 7 skid registers of the chroma input, which have no setup
slack for one. The resizer's pass after it still counted 440 endpoints under its 5 ps margin and inserted one
buffer; the worst it reported was -21.8 ps at ``u_chroma_in/skid_data[40]``. The new cells' nets have no wires
at that point, so these figures are estimates; the slack after the round is read only from its extraction, which
did not run.

Route
-----

The route session routed the 1,268 nets in the router's incremental mode at 5 threads beside the lane's route.
Its pass ended with 6,888 violations, most of them shorts (1,720 on M5, 975 on M3, 391 on M4, 337 on M7, 305 on
M2), and 21 GB; it was stopped there. Wire length over all layers was 541,571 um against 539,453 um in top-28.
The cause of the shorts has not been looked at. The lane's incremental pass met 1,081 violations at the same
point of its pass.
There is no layout picture, since the round wrote no routed database.
