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
Final WNS / TNS          -23.6 / -525.5   -16.1 / -21.1
Final hold SS / FF       -6.8 / -2.8      +30.6 / +8.7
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

Detailed routing ran with 12 threads beside the partition's sign-off run and a CI check. It went from 10,738 violations after its first pass to 2,083 and 1,720, and to 0 after its eighth, in 79 minutes. Final and GDS followed, the GDS with every partition's merged in.

Final timing
------------

The flow's final report (extracted parasitics, SS) misses setup on two endpoints only. The reply paths into the crossbar, rebuild-1's 69 failures, pass. Hold passes at both corners, scan_in[5] included.

The worst is a lane output: the egress register drives ``code_value[3]`` through four buffers of about 100 ps each across the east end of the spine, so the register stands far from its pin::

   481.04 ^ code_value_..._DFFHQNx1/CLK
   645.75 v place4545/Y (BUFx5_ASAP7_75t_SL)
   753.76 v place4544/Y (BUFx5_ASAP7_75t_SL)
   850.67 v wire3299/Y (BUFx12f_ASAP7_75t_SL)
   952.65 v output6744/Y (BUFx2_ASAP7_75t_L)
  -500.00  937.08   output external delay
   -16.11   slack (VIOLATED)

The second is a scan output in the functional mode, from ``u_shard3`` to ``scan_out[6]`` (-4.95 ps). Both are paths from a register to a port, which the routed ECO stage or a placement of the egress registers beside their pins can close.

Sign-off timing
---------------

The sign-off command ran its timing groups on this top (``--only slack,clocks,electrical``, 14 minutes)::

   OPEN  slack     output_setup/func/SS: -0.01627 ns ... to code_value[3]; 2 of 187 endpoints miss
   OPEN  clocks    slew/func/TT: 119.62 ps (at most 60), presetn_DFFHQNx1_ASAP7_75t_L_D/CLK; 4 of 3894 pins over
   OPEN  electrical slew/func/SS: 19 pins over; worst u_request_xbar/sreq_tag_INVx1_ASAP7_75t_L_Y_205/Y 0.3784 ns

Hold passes in both modes at every corner (+8.7 ps), and so does port skew, where ``u_counters/snapshot_request`` stood 61.2 ps off in rebuild-1. The pclk leaf that feeds the presetn synchronizer now sits at the centre of all its registers and far from these four pins.

Not run
-------

The rest of the sign-off command (the deck, IR drop, LVS, gate-level simulation and the others) and the own checks on this top.
