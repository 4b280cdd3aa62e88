ECO 1, fourth iteration: the whole top routed from its guides, a clean build
============================================================================

This record holds two runs of release 1.1's ECO stage on release 1.0's routed top, both at 8 threads:

- run 9's route, in the scratch build of eco1-3 run 9 (scripts of commit 9cd6522 up to the global route, then the route stage of commit 5ab6532), on a top built from release 1.0's scripts in an earlier working build;
- clean-1.1, the ECO in a fresh clone whose empty build folder took release 1.0's flow first (section Clean build).

Route
-----

eco1-3's route kept the wires of every net that the ECO left alone and took the nets without wires from their new guides. Its first pass ran 40 minutes for 20,597 violations, against 14 minutes for 10,653 in release 1.0's route of the whole top, and its third pass still left 6,899. Commit 5ab6532 routes every signal net again from its guides instead, as release 1.0's own routed ECO does (flow/lib/eco_route.tcl): the changed nets' guides are new, the others' come from the same global route. The final stage's repair round does the same (flow/springbok_denc/eco1_reroute.tcl).

Run 9's route took that stage on run 9's global-route database (28,809 signal nets), beside the clean build at 14 and then 8 threads, so the times are those of a loaded machine:

========= =========== ========== ========================
Pass      Took        Violations Note
========= =========== ========== ========================
0         34 min      18,613     release 1.0's route: 10,653
1         31 min      6,197      release 1.0: 1,738
2         15 min      5,609
3         15 min      1,382
4         10 min      716
5 to 10   33 min      337 to 94
11 to 13  12 min      32 to 31   guides tiles
14 to 18  19 min      14         stubborn and guides tiles
19 to 31  18 min      1
32        2 min       0
========= =========== ========== ========================

After pass 0 most violations were M2 end-of-line keep-outs (5,019) and shorts (1,996). The count fell below 100 after about 2 h 10 min, stayed at 14 for five passes and at 1 for thirteen, and reached 0 in pass 32, 3 h 6 min after the start, with 532,517 um of wire (release 1.0's top: 480,505 um). From pass 19 on the stage ran at the lowest scheduling priority beside the clean build's route. Antenna check: no violation.

Final stage
-----------

The final stage had never run on an ECO database. Two trials ran it in scratch folders:

- on release 1.0's routed top with the setup uncertainty raised from 30 to 60 ps, the part added by commit 84cdab0: a setup miss alone is first repaired by threshold-voltage swaps of the same footprint (``repair_timing -sequence vt_swap -match_cell_footprint``, no pin swap, sizing or buffering), which leave every wire, and the stage then extracts again. 18 swaps took -18.5 ps to +2.9 ps after extraction with hold unchanged. Without a global route in the session, the first swap stopped OpenROAD with signal 11 in the global router's net callback (``grt::GlobalRouter::addDirtyNet``), so the stage now routes globally first;
- on run 9's global-route database, with the repair round switched off in the trial's copy, the rest of the stage: extraction, fill, the database, DEF, netlist and pictures, and the record of changes. It ran to its end. Its list of partitions also held top cells whose names begin with ``u_shard``, which commit cd89796 leaves out.

Run 9's final stage started on its routed database and read, on the extracted wires::

   eco1 routed: wns_ss_ps -77.4
   eco1 routed: tns_ss_ps -1341.4
   eco1 routed: hold_ss_ps 31.3
   eco1 routed: hold_ff_ps 11.8
   eco1 routed: slew_violations 44

The global-route stage had read -0.3 ps and no slew miss on the same placement, so the extracted wires are 77 ps worse than its estimate. With slew misses the threshold-voltage swaps do not apply, and the stage went on to its repair round (278 nets to route, then every net again from its guides). That round would have taken about three more hours, past this session, so it was stopped before its route.

The worst path (-77.4 ps, a trial session on the routed database with the same extraction) runs from a release register of ``lreq_refused`` through a release buffer, ``place6314`` (BUFx5, 50 loads, 55.3 fF), whose far pins see 207 ps of slew and 63 ps of wire delay, and then through eight gates of the patch into a new ``retry_mask`` flop. The new flop's clock arrives 57.6 ps before the launching register's (425.9 against 483.5 ps, 42.4 ps of it given back as reconvergence pessimism). Of the 44 slew misses (up to 339.5 ps against 320 ps), 5 are inputs of the new ``scan_en`` buffers and 8 are ``SE`` pins, the ``scan_en`` tree again, and most others are pins of release nets that took the patch's loads. Every net of the top is routed anew in this stage, so the release nets that kept their extracted values at global route now have new wires too, and their detours are not in the estimate.

Clean build
-----------

clean-1.1 is a fresh clone whose build folder was linked to an empty cache folder. Its make ran in phases, since the ECO's scripts changed while it ran, and make redoes a stage only when the content of its inputs changes:

============================================ ========== ================ =====================================
Phase                                        Commit     Ran (UTC)        Result
============================================ ========== ================ =====================================
``make -j3 signoff``, ended with a session   f504615    09:23 to 15:00   partition to GDS and sign-off, top to detailed route
top sign-off, own checks, ECO global route   97351b0    15:10 to 17:02   top's routed ECO, final stage, GDS, sign-off run and own checks; ECO to global route
the ECO's detailed route                     5ab6532    16:55 to 18:43   0 violations after pass 12
``make -j3 -k signoff-eco1 own-checks-eco1`` cd89796    18:43 to stop    final stage's repair round (section Clean ECO)
============================================ ========== ================ =====================================

Release 1.0's part of the build signed off again: ``SIGNOFF PASS denc_shard`` (27 passed) at f504615 and ``SIGNOFF PASS springbok_denc`` (28 passed) at 97351b0, and every own check passed on the rebuilt top. The partition repeated release 1.0 exactly (the same final netlist and DEF as an earlier build, setup +4.8 ps and hold +7.0 ps at FF, as recorded). The top did not: its clock-tree database differs from that of an earlier build of the same scripts, and from there on its figures differ from release 1.0's record:

=================== ============= ==============
Top, sign-off run   Release 1.0   clean-1.1
=================== ============= ==============
Setup at SS         +33.5 ps      +42.6 ps
Hold (worst)        +16.0 ps      +14.2 ps
Placed cells        28,828        28,832
Wire                480,505 um    480,495 um
Power at TT         283.5 mW      283.5 mW
=================== ============= ==============

These are eco-3's figures (runs/eco-3.rst: +42.6 ps, hold +33 and +14 ps, 28,832 cells), the same scripts on rebuild-3's top, so the top's flow has given at least two outcomes from the same inputs. The ECO in clean-1.1 therefore starts from a top that is not byte for byte the released one. Its placement added 3,482 cells (440 flops, 176 ``scan_en`` buffers) and its global-route rounds read -166.4, -24.1, -24.0, -12.9 and -18.0 ps of setup at SS, against run 9's -206.6 to -0.3 ps on the earlier build's top.

Clean ECO
---------

clean-1.1's route took 1 h 48 min, the first 90 minutes beside run 9's route, and ended clean in pass 12 with 532,499 um of wire: 19,164 violations after pass 0 (23 min), 6,085 after pass 1 (25 min), 1,369 after pass 3, 82 after pass 7, 5 after pass 10 and none after pass 12.

The new cells and flops of clean-1.1's routed database (runs/eco1-4_region.png, by flow/springbok_denc/eco1_picture.tcl from ``2_route.odb``, the spine's centre from 150 to 290 um in x and 120 to 210 um in y, the partitions' edges above and below) cover about 80 by 40 um.

.. image:: eco1-4_region.png

Its final stage read, on the extracted wires::

   eco1 routed: wns_ss_ps -102.7
   eco1 routed: tns_ss_ps -799.0
   eco1 routed: hold_ss_ps 34.7
   eco1 routed: hold_ff_ps 15.3
   eco1 routed: slew_violations 51

against -18.0 ps and no slew miss at the end of its global-route stage: 85 ps lost between the estimate and the extracted wires, as in run 9 (77 ps). With slew misses the swaps did not apply, and the repair round took 270 nets and began to route the top again from its guides at 18:55. That route went from 19,119 violations after pass 0 to 5,986, 536 after pass 4, 81 after pass 7 and 56 after pass 8, and was in pass 9 at 20:38, when this record was written; the session's end stops it, so the repaired figures are not known.

Held wires
----------

A trial session tried the other way to route a small change: every net that keeps its wires becomes a special net whose shapes are special wires, the router routes the rest, and the held nets return to their own wires. It started from run 9's routed database, at 4 threads beside the clean build, and sized up 20 cells in the spine's centre by one drive (largest move 1.8 um). The nets on their pins and the nets with M1 or M2 wires or V1 or V2 vias within 72 nm of a moved cell lost their wires, 238 in all, and 33,839 nets were held (712,833 shapes, 7 s, and a hold and release without a route gave every wire back unchanged). What it took:

- the held nets' global-route guides must go, or the router stops with DRT-0218 (guide not connected to design);
- the special shapes need a shape type other than the default, which the router extends by half a width at each end;
- the router blocks special shapes hard only on supply nets, so the held nets were typed as ground during the hold and given their own type back on release.

The router then went from 4,454 violations to 38 in 12 passes (about 32 minutes, 11.8 GB) and stayed at 38; a run with the held nets left as signal nets stopped at 93. The global router's resources did not change with the held wires, so its guides likely send the changed nets through full tracks; the router's marker report is written only at its end, so which nets the last 38 involve is not known. The trial was stopped there: the release after a real route, the antenna and connection checks and timing were not run, and it is not in the flow.

Next
----

The whole-top route converges, but each repair on the extracted wires costs another 1 h 45 min, and the global-route estimate is 77 to 85 ps optimistic at the worst path. A route of the changed nets alone, with the held wires counted in the global router's resources and the last violations' nets released, would make repair rounds on extraction cheap; the rounds at global route need margin for the loaded release nets and the ``scan_en`` leaves meanwhile.
