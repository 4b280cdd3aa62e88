Partition through the routed ECO
================================

The partition of route-4 was taken on from its routed database by make in the same working build (8 threads). Make found every input of synthesis to detailed routing unchanged at commit 9aa3fac, so the stages up to ``9_route.odb`` are route-4's. The routed ECO, the final stage, the views and the GDS were then built by make, and the sign-off command ran in full with ``--record``. It is not a clean checkout.

Routed ECO
----------

In route-4 the ECO's reroute of the six changed nets stalled at 133 markers, which the router's whole schedule did not clear either. The stage now destroys every signal wire after its repairs and routes the whole block again from the guides, as the route stage does: the global route's guides for the untouched nets and new ones for the changed nets. The router then followed route-4's own route closely (10,779, 2,111, 1,566, 37, 7, 7 and 0 violations against 10,737, 2,113, 1,591, 35, 2, 2 and 0) and ended clean after 39 minutes.

From ``reports/eco_changes.txt``::

   figure                   routed        eco
   wns_ss_ps                  -2.4        4.8
   tns_ss_ps                  -5.7        0.0
   hold_ss_ps                 19.3       19.6
   hold_ff_ps                  8.2        8.3
   router_violations             -          0
   unrouted_nets                 -          0

   resized cells 3
   place4010 BUFx5_ASAP7_75t_L -> BUFx6f_ASAP7_75t_L
   u_lane/refused_shard_q\[0\]_INVx1_ASAP7_75t_L_Y INVx1_ASAP7_75t_L -> INVx2_ASAP7_75t_R
   u_lane/refused_shard_q\[2\]_INVx1_ASAP7_75t_L_Y INVx1_ASAP7_75t_L -> INVx2_ASAP7_75t_R

   rerouted nets: all 26702 signal nets from their guides, 5041 of them with wiring unlike the routed database's

The first run of this stage completed the route with the same figures but failed while writing its record, because its script was edited while it ran. A second run had a second ``repair_design`` after the hold repair, which stopped with RSZ-0074 (a net that the first repair changed had no complete global route yet), and was taken out (commit 9aa3fac). The slew step that commit 205233b added after the hold repair sizes up drivers still over the limit; on this partition none are, so it changes nothing here.

Sign-off command
----------------

``signoff run signoff/denc_shard.toml --record -j 5``, first with the pending row for slack still in place::

   SIGNOFF FAIL denc_shard (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack failed only because nothing failed under its pending row, which was then removed. Every other item passed.

=============================== ============ ============
Figure                          route-4      route-5
=============================== ============ ============
Setup at SS (ps)                -2.4         +4.8
Hold at SS / FF (ps)            +19.3 / +8.2 +16.8 / +7.0
Port skew (ps)                  passes       15.1
Clock skew (ps)                 passes       33.1
Static drop (VDD)               0.62%        0.63%
Mutants caught, all / control   90% / 90%    93.3% / 100%
Placed cells                    26,696       26,696
=============================== ============ ============

The two mutants that survive (a constant bit of the hash rows and bit 62 of the lane's key register) change only tag bits of the hash for every key, and tags reach no port, so the block behaves as it would for relabelled keys. The three others of route-4 are caught by the bench's new checks in ``test=collide`` and ``test=latency`` (commit 8f9ac24).

Own checks
----------

Run on the final database with make in the same build: the floorplan targets, the scan shift of both chains (1,942 and 1,941 flops), flat timing of the partition at SS and FF in both modes (setup +4.8 ps, hold +16.8 ps at SS and +7.0 ps at FF in func), the clock tree (skew 35.7 ps, insertion 220.6 to 256.3 ps at SS) and the SLVT share (2.1%) all pass.
