flat-01: flat timing over both levels on extracted parasitics
==============================================================

``make flat-timing`` timed the routed top of top-15 with its four copies of the routed lane of lane-12, each copy with
the parasitics extracted from the lane's routed database (``read_spef -path u_laneN``) and the top with its own, at SS
and FF in both modes, with propagated clocks. Four sessions ran two at a time at 2 threads each in about 40 minutes.
Neither level has had an ECO round, and the top's route still holds 6 router violations, so these figures show what
the ECO rounds must repair, not a result to sign off. The memories have a typical view only, so every figure is an
estimate.

Results
-------

::

   slow func: setup WNS -313.3 ps, TNS -62475.3 ps, hold WNS -117.3 ps, TNS -47156.3 ps, propagated clocks
   slow scan_shift: setup WNS 4532.2 ps, TNS 0.0 ps, hold WNS -84.9 ps, TNS -10552.7 ps, propagated clocks
   fast func: setup WNS -83.6 ps, TNS -368.6 ps, hold WNS -114.4 ps, TNS -141348.7 ps, propagated clocks
   fast scan_shift: setup WNS 4670.1 ps, TNS 0.0 ps, hold WNS -100.6 ps, TNS -40159.1 ps, propagated clocks
   FLAT TIMING FAIL: 3378 port figures miss their budget

The worst setup paths are the top's own, into the above-line memory's write register
(``u_above_line/mem_write``, -313.3 ps), as on the top's global route. Inside each lane copy the worst setup slack is
-40.2 ps and hold -47.4 ps, near the lane's own sign-off figures (-47.3 and -54.4 ps at SS). Across the lane edges
every functional path meets setup at SS. Hold misses come from the top's side: the top's registers that take the
lanes' outputs in lanes 0 and 2 miss by up to 116 ps, since the top's hold repair waits for its ECO round.

Port budgets
------------

The verdict counts the outside part of each lane port path, from the copy's mean clock arrival, against the lane's trial
budget of 35% of the period (318 ps). The inputs of the north lanes (1 and 3) need up to 565 ps outside, so the trial
budget cannot stand for them. The table gives, for each port group in ``func`` at SS, the worst outside and inside
parts over the four copies, the room left between them (909 - 25 ps less both), and a budget that splits that room
evenly. Inputs take an outside hold part of 2.7 ps or more in every copy, so a hold budget of 0 holds for them.

.. list-table:: Lane port budgets from flat timing, slow corner, ``func``
   :header-rows: 1

   * - port group
     - outside, worst copy (ps)
     - inside, worst copy (ps)
     - room (ps)
     - budget proposed (ps)
     - hold outside, worst (ps)
   * - ``above_req (in)``
     - 262.1
     - 197.6
     - 424.3
     - 470
     - 12.3
   * - ``above_req (out)``
     - 198.5
     - 205.0
     - 480.5
     - 435
     - -84.8
   * - ``above_rsp (in)``
     - 495.7
     - 273.9
     - 114.4
     - 550
     - 15.6
   * - ``chroma_in (in)``
     - 564.9
     - 163.7
     - 155.4
     - 640
     - 8.5
   * - ``chroma_in (out)``
     - 106.9
     - 211.5
     - 565.6
     - 385
     - -71.5
   * - ``coeff_out (in)``
     - 285.1
     - 199.9
     - 399.0
     - 480
     - 5.0
   * - ``coeff_out (out)``
     - 119.9
     - 222.3
     - 541.8
     - 390
     - -115.9
   * - ``luma_in (in)``
     - 563.8
     - 253.1
     - 67.1
     - 595
     - 11.3
   * - ``luma_in (out)``
     - 101.7
     - 194.5
     - 587.8
     - 395
     - -71.1
   * - ``recon_out (in)``
     - 259.4
     - 229.7
     - 394.9
     - 455
     - 14.2
   * - ``recon_out (out)``
     - 118.2
     - 214.7
     - 551.1
     - 390
     - -107.7
   * - ``result_out (in)``
     - 326.0
     - 246.9
     - 311.1
     - 480
     - 2.7
   * - ``result_out (out)``
     - 138.6
     - 198.9
     - 546.5
     - 410
     - -99.5
   * - ``rst_n (in)``
     - 223.5
     - 506.8
     - 153.7
     - 300
     - 6.2

Budgets computed this way are not yet written. Writing them means per-group input and output delays in the lane's
constraints (sdc/cclm_lane_func.sdc), the same figures in signoff/cclm_lane.toml, and new lane views, which wait for the
lane's next pass. ``luma_in`` (67 ps of room) and ``above_rsp`` (114 ps) are the tightest. The scan ports are left out,
since their paths are timed at 10 ns in ``scan_shift``.

Not done
--------

No ECO round at either level, so no flat timing on repaired databases. The lane database is that of lane-12, whose
route is not clean.
