flat-03: flat timing over lane-16 and top-23
============================================

``make flat-timing`` timed the routed top of top-23 with four copies of the routed lane of lane-16, each on its own
extracted parasitics and with propagated clocks, at SS and FF in both modes, before any ECO round at either
level. It ran at 2 threads beside the top's sign-off, a detailed route and the scan simulations, for 2 h 38 min
by its files' times, most of it in the two ``scan_shift`` sessions. It is the first flat run since the lane's
floorplan stood every memory upright, the spine became 58 um wide and the lane's scan ports got budgets of
their own.

::

   slow func: setup WNS -74.1 ps, TNS -9402.5 ps, hold WNS -9.9 ps, TNS -51.9 ps, propagated clocks
   slow scan_shift: setup WNS 4478.6 ps, TNS 0.0 ps, hold WNS -9.9 ps, TNS -62.0 ps, propagated clocks
   fast func: setup WNS 151.3 ps, TNS 0.0 ps, hold WNS -23.9 ps, TNS -4730.0 ps, propagated clocks
   fast scan_shift: setup WNS 4696.8 ps, TNS 0.0 ps, hold WNS -43.2 ps, TNS -5126.1 ps, propagated clocks
   FLAT TIMING FAIL: 475 port figures miss their budget

The setup WNS at SS is the lane's own (transpose B's write data, as at the lane's sign-off). Across the lane edges
every functional path meets setup at SS except the lanes' ``scan_in`` from the lockup latches (-46.2 to -66.9 ps
into ``u_lane1`` to ``u_lane3``), and every path into a lane meets hold.

.. list-table:: Port figures that miss their budget (worst copy)
   :header-rows: 1

   * - port group
     - SS, func
     - FF, func
   * - ``scan_in`` setup (budget 620 ps)
     - 806.0 ps outside, -186.0 ps (``u_lane1``), all four copies
     - -18.5 ps, three copies
   * - ``above_req`` out, hold (budget 0)
     - -13.1 ps (``u_lane1``), three copies
     - -35.6 ps (``u_lane1``), four copies
   * - ``coeff_out`` out, hold
     - -7.9 ps (``u_lane3``)
     - -29.4 ps (``u_lane3``), four copies
   * - ``recon_out`` out, hold
     - -14.0 ps (``u_lane3``)
     - -30.3 ps (``u_lane3``), four copies
   * - ``result_out`` out, hold
     - meets
     - -19.3 ps (``u_lane1``), four copies
   * - ``luma_in`` out, hold
     - meets
     - -1.9 ps (``u_lane2``)

``scan_shift`` repeats the hold figures of ``func``, and its setup figures all meet. The ``scan_in`` misses are
the lockup latches that open late on the falling edge (runs/top-23, review row F17), which the tree stage of
f312343 and f03b441 answers but which no routed top with it has been timed flat. The hold misses are the outside
parts of the lanes' output paths. The 5% derating falls on the lane's own tree and on the top's branch to its
register, which share only the trunk, and the top's side of these paths holds less delay than that asks for, so
the outside part falls below the lane's budget of 0. The top's own sign-off, which times the lanes by their
views, reads -8.0 ps at FF on paths of this kind. The difference between the two was not traced.

Four port groups have no timed path in either mode: ``above_rsp_data[30]`` and ``[31]``, ``chroma_in_first``,
``chroma_in_last`` and ``scan_en``, as in flat-02 (the spare bits, the two unread flags, and the scan enable
under case analysis).

Not done: the top-26 databases, which carry the latches' new clock, were not timed flat.
