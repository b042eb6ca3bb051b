top-18: the rebuilt top through global routing on lane-15's views
==================================================================

The top was synthesized again at 6e1ab4e, with the registered counter flags of review row F15, and taken through
placement (3 threads), its tree stage and its global-route stage (2 threads) on the same copy of lane-15's views
as top-17, with the fixes that top-17 called for: the restitch walk through shared buffers (a317ffa) and the aclk
chain aimed 40 ps short in its first round. The router of lane-16 ran beside it at 12 threads throughout, and the
first attempt at the tree stage was stopped by the kernel for memory and run again.

Tree stage
----------

::

   clock: 0 aclk 768.3 ps slow, 495.7 ps fast before clk, 3 hops and 21 stacked stages
   clock: 1 aclk 21.2 ps slow, 6.9 ps fast before clk, 0 hops and 1 stacked stages
   clock: mean arrival clk 846.8 ps, aclk 849.4 ps, clk registers 430.8 to 872.7 ps, 90% within 824.8 to 866.4 ps
   clock: at the fast corner clk 540.9 ps, aclk 548.6 ps, clk registers 271.9 to 563.3 ps, 90% within 529.5 to 559.2 ps
   scan: 13289 flops restitched along the trees of clk aclk in chains 4 5 of 6644 6645, 6 buffers removed

``aclk`` now ends 2.6 ps after ``clk`` at SS and 7.7 ps at FF, against 65.4 and 63.5 ps in top-17. The lanes' own
registers average 853.3 to 857.2 ps at SS, within 10.4 ps of the top's. The dispatcher's counters are no longer the
worst endpoint of any repair iteration. The worst setup endpoint after the stage's repair is the reconstructed chroma output
register (``u_recon_out/out_data[47]``, -105.3 ps), whose load enable comes from the ``recon_out_ready`` port.
Hold repair started from 4,005 endpoints, inserted 3,291 buffers and stopped at -32.8 ps (RSZ-0064), on the lane
outputs into the south station, as in top-17.

Global route
------------

No overflow::

   M2  14.04%   M3  33.30%   M4  12.23%   M5  32.66%   M6  4.16%   M7  20.64%
   [INFO GRT-0018] Total wirelength: 702022 um

The stage's setup repair on global-route parasitics took the 174 failing endpoints to one, at -4.6 ps
(``u_recon_out/out_data[60]``). Its hold repair then started from 2,132 endpoints at -36.4 ps and placed about 2.4
buffers an iteration, reaching -33.8 ps and a TNS of -17.0 ns after 30 iterations in 15 minutes. At that rate it
would have run for hours, and the machine's memory was needed for a clean-clone run of CI beside the lane's
router, so it was stopped and the stage wrote no database.

.. list-table:: Setup at SS and hold at FF after each stage's repair
   :header-rows: 1

   * - stage
     - top-15 (old arbiter, lane-12 views)
     - top-18
   * - tree stage, setup
     - -114.4 ps (top-11)
     - -105.3 ps, 28 endpoints (``recon_out`` output register)
   * - global route, setup
     - -175.1 ps without repair
     - -4.6 ps, 1 endpoint
   * - sign-off, setup
     - -313.3 ps, 989 endpoints
     - not run
   * - hold at FF
     - -114.4 ps at sign-off (3,281 endpoints)
     - -32.8 ps after the tree stage, -33.8 ps when the global-route repair was stopped

Not done, and next: the global-route stage must end with a database, so its hold repair needs a bound of its own or
must be left to the tree stage and the ECO round, where the remaining misses lie on the lane-to-station links. Then
the detailed route (about 72 minutes at 10 threads and 23 GB in top-15, which cannot share the machine with the
lane's router), the ECO round, the GDS with lane-16's layout and sign-off.
