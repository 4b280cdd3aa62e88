Partition with the late select, the driven head gate and the 5.4 um straps
=========================================================================

The partition of commit 35c0f63 was built by make in a working build with 8 threads, from synthesis to detailed routing. It is not a clean checkout. Its routed ECO ran three times (8, 4 and 5 threads) and did not complete, so the sign-off command ran on a final stage taken from the routed database (the flow of a side branch whose only difference is that stage's input), and the top of runs/route-top-3.rst took its views from the same database.

Changes and causes
------------------

route-3 lost 25 ps in detailed routing from a global route at +0.1 ps, and its head registers stood 53.0 ps after the mean. Four changes went into one run:

- The heads' path. In route-3 the pop, which depends on the other partitions' heads (560 ps budget), was folded by synthesis into the reply queue's next-state logic, and the path from ``srsp_head_lane`` ran through nine cells, about 340 ps. The next state is now computed for both outcomes from registered state and the pop selects one in ``denc_late_select``, which synthesis keeps whole. The shard table was proven equivalent to that of ac4e545 by yosys (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct -seq 2``: 2,749 equivalence cells, none unproven). The sign-off command's bench (15 items), coverage (3 items) and mutants (2 items, top level) pass on the new RTL.
- The head gate. The tree builder had hung the head's 22 registers two buffer levels below their gate, 88 ps after its clock pin. The clock script now removes that branch, sizes the gate to ``ICGx4_ASAP7_75t_L`` to drive the registers itself, and clocks it 55 ps after its tree buffer. At global route the head registers stand 21.0 ps after the mean of all registers (280.5 against 259.5 ps at SS, placement parasitics), against 53.0 ps in route-3, and the gate's enable meets.
- Margin. The clock tree and global route repair setup to 15 ps.
- Grid. The M5 straps of the core are at 5.4 um again. Routed wire stayed about where it was (M3 92 mm, M5 27 mm, against 89 and 31 mm).

Results
-------

=============================== ============ ============
Figure (SS, ps)                 route-3      route-4
=============================== ============ ============
Synthesized cells               22,583       22,570
Placement                       -3.4         -1.3
Clock tree, repaired            -4.4         +11.5
Global route, repaired          +0.1         +15.0
Hold at global route, SS / FF   +19 / +10    +20.8 / +10.0
Routed (before the ECO)         -24.7        -2.4
Sign-off command, setup        -24.7        -2.4
Hold, SS / FF                   +20.2 / +7.5 +19.3 / +8.2
Placed cells                    26,692       26,696
=============================== ============ ============

Detailed routing ended with no violation. It lost 17 ps from global route, against 25 ps in route-3.

Routed ECO
----------

On the routed database the ECO stage resized three cells (``place4010`` to BUFx6f and two inverters on ``u_lane/refused_shard_q`` to INVx2) and took setup from -2.4 to +7.2 ps at SS, hold +20.1 ps (SS) and +7.8 ps (FF), by its own extraction. Its reroute of the six changed nets then lost a flop's scan-enable pin (DRT-1231), rerouted that whole net, and the step schedule stalled at 133 markers (metal spacing on M1 and M2 around the head gate's net, the resized nets and clock nets beside the rails). The stage failed, as it must with markers left. Two more passes that rerouted every signal net named at the markers left the same 133. A third run (4 threads) handed them to the router's full schedule, with the route stage's settings, which went through all 64 of its iterations and still ended at 133, so the markers are not a matter of routing effort and that fallback was taken out again (commit d71f37b). Their cause (the ECO's placement of the resized cells, or the wires that the stage keeps and restores around its extraction, for clock nets with their non-default rules) is not found, and the stage still fails on this partition.

Sign-off command
----------------

The command ran in full on this database without ``--record`` (``-j 3``)::

   SIGNOFF FAIL denc_shard (not signed off): 26 passed; failed: clocks, record; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Setup misses by 2.4 ps at SS in func, on 3 of 8,027 endpoints (TNS 5.7 ps), from ``u_lane/lreq_refused_shard`` into ``u_lane/u_pmt/lreq_set``. Every clock item passes, so the head registers' port skew is closed; clocks failed only on its pending row, which is removed. The record item fails because the setup figure moved from the recorded -26.3 ps by more than 20 ps, which a run with ``--record`` settles. The deck passes (no M6.W.2), as do gate-level simulation (24 items) and the mutants (2 items). Static drop is 0.62% on VDD and 0.63% on VSS with the M5 straps at 5.4 um (0.52% and 0.46% at 2.7 um in route-3); with rebuild-1's top (0.98% and 1.39%) the sums per rail are 1.60% and 2.02% against 3%. Electrical, corners, macros, exceptions, constraints, SDC, bench, RTL, coverage and power pass.

The mutation run lists five survivors, none in the changed code: a constant bit of the hash rows (``denc_hash.sv`` line 8), ``ahead[57]`` of the partition's arbiter copy stuck at 1, bit 62 of the lane's key register inverted, ``queue_push`` stuck at 1 in the request queue's write, and ``insert_valid`` stuck at 1 in the drain stall. Each needs a test that the bench does not yet have.

Not run
-------

The own checks and flat timing on this partition alone, and ``--record``.
