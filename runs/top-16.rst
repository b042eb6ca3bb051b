top-16: the above-line arbiter behind registers, placed
=======================================================

The top's worst setup path ran from a lane's request queue through the above-line arbiter, the head multiplexer and
the SECDED encoder into the memory's input registers, in one cycle and across the memory: -191.2 ps after detailed
placement (top-07) and -313.3 ps at sign-off (top-15). 4be46f7 changes ``cclm_above_line`` so that each lane has a
stage register beside the arbiter, filled from its queue with the SECDED code already formed, and the arbiter picks a
cycle ahead into a registered one-hot grant, so only registers feed the multiplexer into the memory's inputs. A read
is answered one cycle later (6 cycles after the request), credits and the per-lane rate are unchanged, and the
specification, the interface specification and the review table (F13) say so.

Both RTLs were synthesized and placed with the same scripts (``make top-place`` and the top's ``place``, 2 threads)
on the same lane views, a copy of lane-12's abstract, and timed with ``make timing`` on placement parasitics. The
figures are therefore not those of top-07, which used older scripts and a placed lane's model.

.. list-table:: Detailed placement of the top, slow corner
   :header-rows: 1

   * - figure
     - RTL before 4be46f7
     - 4be46f7
   * - setup WNS, TNS
     - -368.8 ps, -5,446.2 ps (48 endpoints)
     - -17.4 ps, -107.7 ps (12 endpoints)
   * - worst endpoint
     - ``u_above_line/mem_write_data[38]``
     - ``u_dispatch/pictures[31]``
   * - hold WNS at FF
     - -8.6 ps
     - -11.0 ps
   * - top's own cells
     - 33,909
     - 34,201

::

   u_dispatch/pictures[31]$_SDFF_PN0_/D   860.86  878.25  -17.38 (VIOLATED)
   u_dispatch/blocks[31]$_SDFF_PN0_/D     855.46  872.41  -16.96 (VIOLATED)
   u_dispatch/pictures[29]$_SDFF_PN0_/D   848.75  864.28  -15.52 (VIOLATED)

The above-line unit has no failing endpoint left: its worst is the grant register at +33.7 ps, a path that the
placement still runs across the memory twice, and the memory's write data registers have +330.6 ps. What remains
are the dispatcher's 32-bit picture and block counters and the reconstructed chroma output register, within the
45 ps that placement is held to.

.. image:: top-16-place.png
   :width: 30%

The picture is the placed top with the lanes as their abstracts (``make top-image``).

The top testbench passes with the same pair figure (602.7 cycles), coverage passes, and mutants stay at 28 of 30 and
18 of 20 with the same four survivors; the one new mutant of the draw, in the arbiter's next-state logic, is caught
by the workload run. Not done: the top has not been taken past placement with this change, so the routed top of
top-15 and its sign-off figures still carry the old arbiter, and the lane testbench's model of the top answers
above-line reads no sooner than 7 cycles, so it never exercises the new minimum of 6.
