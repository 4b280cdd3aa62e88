Top routed with the new partition views
=======================================

The top of commit acf479b (one reply arbiter copy, the clock-tree changes of acf479b, hold repaired with 20 ps of margin, port buffers and a 15% slew margin, the 0.6 um M8 straps) was built by make in the working build of runs/route-3.rst with 8 threads to global route and 12 for detailed routing, from route-3's partition views (one corner a session, the SPEF read before the SDC).

======================== ================ ================
Figure at SS (ps)        rebuild-1        route-top-2
======================== ================ ================
Synthesized cells        23,231           16,933
Placement                +2.3             -5.5
Clock tree, repaired     -23.3            -38.8
Global route, repaired   -0.5 / TNS -0.5  +0.4 / TNS 0.0
Hold at global route     +13.1 / -1.4     +43.9 / +19.7
Final WNS / TNS          -23.6 / -525.5   not reached
Final hold SS / FF       -6.8 / -2.8      not reached
======================== ================ ================

Clock tree
----------

The registers above the spine now hang on a branch of their own from the root. Four delay buffers brought them from 306.7 to 427.5 ps, against 429.9 ps for the other registers, before the partitions' trunk was balanced::

   cts: registers at 429.9 ps, above the spine at 427.5 ps
   cts: registers at 505.1 ps, blocks at 293.3 ps, 7.1 ps late
   cts: 160 registers u_reply_xbar/lrsp_* in 44 groups, clock at 548.8 to 574.6 ps

The clock tree's worst path was a scan output in the functional mode, from ``u_shard7/scan_out[0]`` across the die to ``scan_out[14]`` (-38.8 ps). Global route repaired it and every other path to +0.4 ps.

Reply heads across the spine
----------------------------

At global route the heads of the far partitions reach ``u_shard0`` 571 ps after its registers' clock (pin at 1,073.9 ps, clock pin at 288.3 ps, the partition's mean insertion 214.5 ps), 11 ps later than the 560 ps budget, and 8.7 ps within the setup that the partition's view asks for. ``u_shard5`` has 5.9 ps. The top meets the partitions' real need, and the budget and the top's repeaters on the spine still differ by 11 ps.

Detailed routing
----------------

Detailed routing ran with 12 threads beside the partition's sign-off run and a CI check, and went from 10,738 violations after its first pass to 2,083 and 1,720 after the next two, in 69 minutes. It was stopped there, unfinished, when the session's time for runs ended. rebuild-1's top needed eight passes and 77 minutes.

Not run
-------

The rest of detailed routing, extraction, the sign-off command and the own checks on this top.
