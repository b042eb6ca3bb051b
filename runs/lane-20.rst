lane-20: a second ECO round on lane-19, lost in its route
=========================================================

The ECO stage at b3d2eb8 on the first route pass of lane-19 (its database, extraction and check report), as the
variant ``eco4``, so that the hold misses at the split clock leaf and the 13 markers between two nets are
repaired and routed in one round. ``ECO_PASSES`` was 2.

Repair
------

The first start stopped on the name ``<driver>_split`` that lane-19 had taken, and b3d2eb8 gives new cells names
that the block has not used. The second start repaired in 9 minutes::

   3 clock leaves split, 1 data driver upsized
   31 hold delay cells and 9 hold buffers, worst hold estimate -8.7 ps
   128 changed nets and 12 nets of the check's markers to route
   111767 routed nets held, 1633802 special wires, 601268 obstructions

Route
-----

The held route had started when the machine was shut down. Nothing after the repaired database was written,
and the database went with the machine's build area, like every database of lane-16 to lane-19 and top-28.

What follows
------------

The lane is rebuilt from the committed files as lane-21, and a round on it takes the place of lane-19 and
lane-20. The hold estimate of -8.7 ps shows that the repair still times the new buffer's input net without wire
where it splits a leaf, so its hold figure is optimistic by that wire's delay.
