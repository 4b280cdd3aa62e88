Top with the early key_ready leaves and the full-reroute ECO
===========================================================

The top was taken on from route-top-3's placed database (built on route-4's views) in a working build. The clock tree stage ran at commit 9875db6 with 6 threads, global and detailed routing with 10, and the routed ECO at commit 205233b with 10 (its stage script equal to that of b24fc9f). The final stage and the GDS then took route-5's partition views and GDS, whose port timing differs from route-4's by under 0.1 ps. It is not a clean checkout, and the placement is route-top-3's.

Changes and causes
------------------

- ``key_ready``: route-top-3 delayed every lane's ``key_ready`` leaf, and lane 0's register, 25.8 ps after the mean before its buffer, ended 56.1 ps after it at sign-off (port skew limit 50). Only leaves earlier than the offset less its tolerance (5 ps) now take the buffer. Lanes 0 and 4 (+25.8 and +7.8 ps) were left alone, and the group arrived at 524.4 to 537.9 ps against a register mean of 505.0 ps at the clock tree (524.4 to 564.7 in route-top-3).
- Routed ECO: every signal wire is routed again from its guides (runs/route-5.rst). Drivers still over the slew limit after the hold repair are sized up within their family and threshold voltage, since repair_design left route-top-3's reply inverter on ``lrsp_pmt[28]`` (160 um of wire to ``u_shard7``) 9.7 ps over the limit without touching it. Here it sized up three such inverters.

Results
-------

=============================== ============== ==============
Figure (SS, ps)                 route-top-3    route-top-4
=============================== ============== ==============
Clock tree, repaired            +10.2          +10.2
Global route, repaired          +10.9          +14.4
Routed (before the ECO)         +3.4           -8.4
Routed ECO, own extraction      +5.4           -2.9
Final stage                     +3.4 (routed)  -2.9
Hold at the final stage, SS/FF  +19.9 / +0.1   +27.1 / +10.5
Slew pins, own extraction       48 (routed)    0
=============================== ============== ==============

Detailed routing ended with no violation and lost 23 ps from global route. The ECO inserted 289 hold buffers and 6 slew buffers and resized 8 cells, and the reroute of all 27,871 signal nets ended clean after 64 minutes. Its setup repair had taken the one failing endpoint to +6.9 ps with the routed parasitics, by swapping ``u_request_xbar/place3769`` (fanout 27) to BUFx3; after the reroute the same path reads -2.9 ps::

   u_request_xbar/g_lane[1].shard[2]... (clock 494.6 ps)
     -> lreq_refused arbitration (AND4, OA22x2 fanout 15)
     -> u_request_xbar/place3769/Y BUFx3_ASAP7_75t_L  fanout 27  40.6 fF  116.1 ps
     -> g_shard[0].tag[6] OA222x2 135.3 ps, OA211x2, BUFx3, INVx1
     -> u_request_xbar/sreq_tag_..._Y_13 ...QN/D (clock 426.9 ps)
   slack -2.91 (VIOLATED)

The capture register is clocked 68 ps before the launch register, and the reroute moved this path by 10 ps, against 2.6 ps on the partition. The top's ECO therefore repairs setup to 12 ps before the hold repair (flow/springbok_denc/eco.tcl), for the next run.

Sign-off command
----------------

``signoff run signoff/springbok_denc.toml --record -j 5``, with a pending row for slack and the rows for electrical, clocks, DRC and levels removed::

   SIGNOFF FAIL springbok_denc (not signed off): 23 passed; failed: gatesim, structure, macros, power, ir; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

=============================== ============== ==============
Item                            route-top-3    route-top-4
=============================== ============== ==============
Setup at SS (ps)                +3.4           -2.9 (open)
Hold at SS / FF (ps)            +0.03 at FF    +26.8 / +10.2
Clocks (port skew)              56.1 ps, fail  32.2 ps, pass
Electrical (slew at SS)         48 pins        pass
Deck                            not run        pass (M6.W.2 gone)
Levels                          not run        pass
Die area (um2)                  n/a            141,280, goal met
=============================== ============== ==============

Bench (16 items), coverage (100% lines, 99.2% branches), mutants (100% and 100%), LVS, grid, crossings, equivalence, exceptions, constraints, SDC, routing and corners pass as well.

Structure, gate-level simulation, power and IR fail for one cause. Since c5a9856 each top chain ends on a top flop, and the net from the partition's ``scan_out`` to the port kept the port's name. On 14 chains that net was only a dead buffer's output, but on chains 2 and 3 (``u_shard1``) it was the live net into the end flop's SI. The written netlist reads ``scan_out[2]`` as the port bit, so it shorts the partition's output, the port buffer and the flop behind it::

   SDFHx2_ASAP7_75t_L \u_reply_xbar/u_arbiter/ahead[3]_... (... .SI(scan_out[2]));
   denc_shard u_shard1 (... .scan_out({scan_out[3], scan_out[2]}), ...
   BUFx2_ASAP7_75t_L output6611 (.A(net6964), .Y(\scan_out[2]6564 ));
   assign scan_out[2] = \scan_out[2]6564 ;

In simulation that overwrote a bit of lane 7's reply pointer, so at cycle 8,680 of the workload the final netlist granted shard 1 where the synthesized one granted shard 0, and ``fill_hash_new`` failed in ``u_shard7``'s cache three cycles later, from every start. With that connection removed from a copy of the simulation netlist, every failing run passes and the workload matches the synthesized run port for port over 49,600 cycles. The power and IR items stop because their workload runs on the same netlist. The chain script now removes the dead buffers and renames the partition's output net (cd2035c, 65af003); on route-top-3's grid database the placement stage then leaves no net with a ``scan_out`` port's name.

Before that, every gate-level run from the third random start had failed at 4 ns in a PMT invariant: the reset pipeline's random state passed a short low run and then a high cycle, the invariants armed on it, and the crossbar's random state then reached a PMT that had just been cleared. They now arm at the fifth low cycle in a row (9b64515). With that change the sign-off command's gate-level item on this top passes the synthesized netlist's runs (19 of 24 items) and fails only the final netlist's, for the cause above.

Macros fails because the top was routed on route-4's LEF of the partition and finished with route-5's, whose obstructions differ. A top built by make on the final views does not have this.

ECO with a 12 ps setup margin
-----------------------------

A second ECO from the same routed database, at commit 72561ba (the top's setup repaired to 12 ps before hold) and 10 threads, ended with no router violation and, by its own extraction, setup +17.6 ps and hold +34.7 ps (SS) and +15.4 ps (FF). It left 11 load pins of the request crossbar's shard 2 select and tag gates over the slew limit (up to 329.9 ps), which were under the repair's margin before the reroute. Its final stage and the sign-off command did not run.

Own checks
----------

=========================== =========================================================================
Check                       route-top-4
=========================== =========================================================================
Floorplan targets           pass
Scan shift                  fail: chain 0 forks after u_shard0's scan_out[0] into the end flop and the port
Flat timing                 fail: 20 loaded nets without parasitics (first driver output6611/Y)
Clock tree                  fail at SS: skew 84.4 ps outside the groups (limit 80); groups and balance pass
SLVT share                  pass (top 0.0%, flat 1.8%)
=========================== =========================================================================

The scan and flat timing misses come from the same net names as above.
