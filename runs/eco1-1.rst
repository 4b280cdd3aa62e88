ECO 1, first run: the release 1.1 crossbar change on release 1.0's routed top
==============================================================================

The release 1.1 change (implementation plan, section Refused requests; eco/eco1_rtl.patch) was applied by the ECO stage of scripts/eco.mk to release 1.0's routed top (``build/springbok_denc/final.odb`` of the release build), in a working build copied from that clean build. The run used 8 threads and the scripts of commit bca154c, which were changed while it ran only in ways that do not alter its databases (global route split into a stage of its own, read-only checks, a parser fix for the start-state file that only the final report reads). It reached global route and the first pass of detailed routing, which was stopped. No final database, GDS or full sign-off run exists.

Edits
-----

The release netlist had lost the crossbar's register names, so ``flow/springbok_denc/eco1_registers.py`` found its 320 register bits by simulating the netlist against the release RTL (320 flops for 320 bits, none stored inverted). The added logic of ``flow/springbok_denc/eco1_patch.sv`` was mapped as the top is (3,482 cells, 440 of them scan flops), and ``flow/springbok_denc/eco1.tcl`` inserted it with every start cell fixed, stitched the new flops into the top's chains behind the flop that each follows, and repaired timing.

================== ======== ======== ============
At SS unless named Start    Placed   Global route
================== ======== ======== ============
Setup              +11.5 ps +12.0 ps -284.5 ps
Setup TNS          0.0      0.0      -24,205.9 ps
Hold at SS         +44.9 ps +44.9 ps -30.5 ps
Hold at FF         +18.6 ps +19.9 ps -25.5 ps
Slew misses        0        0        271
================== ======== ======== ============

The figures are the stage's own, with the flow's margins, and at global route they rest on estimated parasitics for the 4,956 changed nets. 3,981 cells were added (the patch and 499 repair buffers), none removed, 109 start cells resized, and the eight partitions kept their places and orientations.

Before routing, these checks of the sign-off command passed on a copy of signoff/springbok_denc_eco1.toml pointed at the placed database: ``equiv`` against the synthesis of the patched RTL (6 of 6), ``frozen`` with pins, pin order and outline kept (3 of 3), ``size``, ``structure`` and ``crossings``. ``make check-scan-top`` on its netlist passed: 17 chains and 35,398 flops (34,958 and the 440 new ones). The synthesis of the patched top has 19,628 cells and 4,334 registers, against release 1.0's 16,933 and 3,894.

Global and detailed route
-------------------------

Global routing ended with 335 overflows, all in the spine around the crossbar (about x 210 to 225 um, y 162 to 197 um)::

   violation type: Horizontal congestion
       srcs: net:u_request_xbar/eco1_net_3005 net:net16957
       comment: capacity:0 usage:2 overflow:2

The detailed router, which reroutes the whole block once nets lack wires, reached 30,767 violations after its first pass (release 1.0's route: 10,653 at that point) and was stopped after 42 minutes.

Causes
------

- The patch takes the lanes' PMT index from the D nets of ``stage_pmt``, which lie behind release 1.0's hold buffers. The worst path at global route runs from ``u_shard0/lreq_pmt[2]`` through ``hold16555`` into ``hold13491``, a BUFx2 that now drives 18 loads at 340 ps of slew, and misses by 288.8 ps. The tap must be moved to the driver ahead of the hold buffers.
- Each new cell was placed at the centre of the cells that it connects, so about 4,000 cells landed in one stretch of the spine, which holds the overflow. They must be spread with the start cells locked.
- ``global_route -start_incremental`` had not ended after 25 minutes, so the stage routes the unwired nets with a plain ``global_route`` and ``-allow_congestion``, which took a minute.

The bench of release 1.1 (eco/eco1_testbench.patch) ran apart from this run: ``signoff run`` of the ECO configuration's ``lock``, ``design``, ``bench`` and ``coverage`` passed on the patched sources (bench 16 of 16, lines 100% and branches 99.2% by the design's own bench), with ``bench_miss_keys_per_cycle`` 4.604, ``bench_workload_miss_max_latency_cycles`` 83 and ``bench_order_misplaced_keys`` 0. The mutants of the patched RTL were not run.
