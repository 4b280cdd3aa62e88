Clean rebuild of the partition
==============================

A fresh clone of commit cfa0d2d, with an empty build folder, was started with ``make -j3 SIGNOFF_JOBS=6 signoff`` at 00:37 UTC. The partition (8 threads) reached its GDS at 02:18. At that rate the top, which now has its own routed ECO, would have ended after the session's time, so make was stopped when the partition's sign-off run began, and the same clone then ran ``make SIGNOFF_JOBS=6 signoff-shard`` and the partition's own checks. Nothing was built twice, and no file of the clone was changed. The partition's timing views were not finished when make was stopped, and the top was not built in this clone (its trial with route-5's views is runs/route-top-5.rst).

=============================== ======== ==========
Stage                           Started  Took
=============================== ======== ==========
Synthesis to global route       00:37    23 min
Detailed route                  01:00    36 min
Routed ECO                      01:36    39 min
Final stage and GDS             02:15    3 min
Sign-off command                02:18    21 min
Own checks of the partition     02:39    6 min
=============================== ======== ==========

Every stage repeated route-4 and route-5, which were built at the same thread count in a working build: detailed routing ended at -2.4 ps at SS, and the routed ECO resized the same three cells::

   figure                   routed        eco
   wns_ss_ps                  -2.4        4.8
   tns_ss_ps                  -5.7        0.0
   hold_ss_ps                 19.3       19.6
   hold_ff_ps                  8.2        8.3
   slew_violations               0          0
   router_violations             -          0

The ECO's slew step of commit cfa0d2d looks for drivers within 10% of the limit. It found one pin within the margin, behind a BUFx24, the largest of its family, and changed nothing.

Sign-off command
----------------

``signoff run signoff/denc_shard.toml --record -j 6``::

   SIGNOFF PASS denc_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The recorded figures in runs/signoff.csv came out identical to route-5's, so the file did not change.

Own checks
----------

On the final database, with make in the same clone: the floorplan targets, the scan shift of both chains (1,942 and 1,941 flops), flat timing of the partition at SS and FF in both modes (setup +4.8 ps, hold +16.8 ps at SS and +7.0 ps at FF in func), the clock tree (skew 35.7 ps, insertion 220.6 to 256.3 ps at SS) and the withdrawn macro all pass. The SLVT share, which reads both levels' netlists, did not run.

Not run
-------

The partition's three timing views, the top, the other own checks (scan shift of the top, the four-state reset run, flat timing of the top, the SLVT share, the top's clock tree, the checks' bad inputs) and the top's sign-off run.
