Grid, port buffer and useful-skew trials
========================================

Four changes for the next rebuild were tried on cached databases, each from the stage that it changes, outside make, into scratch folders, on 1 to 3 threads beside the clean rebuild of rebuild-1. None of these databases is a result of the project. The flow now takes the variants named as taken below.

Partition grid
--------------

The partition's M6.W.2 markers (M6 taller than 640 nm) sit at every via stack from the M5 straps to the M8 straps, 5.4 um apart. Each stack's M6 pad is as tall as the M8 strap is wide (1.6 um). Counting the M6 shapes of the grid's vias in the database confirms it::

   M6 via enclosures 1290, taller than 0.64 um: 320
     VIA56_6_1_308_78_M7 0.046x1.594 : 160
     via6_7_120_1600_6_1_78_308 0.054x1.572 : 160

The static drop of the routed partition of route-2 was estimated for each grid variant with OpenROAD's analyze_power_grid, the M8 straps as sources, the grid rebuilt on the routed database (``pdngen -ripup``) and M8 and M9 given the extraction rules' resistance. The estimate reads lower than the sign-off command's (5.45% against its 7.06% on the same database), so only the ratios count.

======================================================== ============ ============== =================
Grid                                                     Drop VDD     Drop VSS       Tall M6 pads
======================================================== ============ ============== =================
route-2: M8 1.6 um at 21.6 um, M5 at 5.4 um              5.45%        5.46%          320
a: stacks of two cut rows, and M5 to M8 over the macros  2.94%        2.94%          0
b: M8 0.6 um at 10.8 um, M5 to M8 over the macros        2.08%        2.36%          0
c: M8 0.6 um at 5.4 um, M5 to M8 over the macros         1.28%        0.97%          0
d: c with M5 at 2.7 um                                   0.75%        0.53%          0
======================================================== ============ ============== =================

The worst drop of route-2 is at the macro in the corner (u_way0), whose M5 straps reach M8 only beyond the macro's edge. Joining them to the M8 straps over the macro halves the drop. The rest follows the rails' distance to the next M5 strap. Variant d is taken. Its global route (grid rebuilt on the clock-tree database of the port buffer trial) has no overflow, M3, the fullest layer, goes from 49.3% to 50.1% of its resources, and setup after repair is -27.8 ps (TNS -201.0 ps) against -28.9 ps with grid c. The same M8 strap (0.6 um at 5.4 um) is taken at the top, where it leaves no M6 pad taller than 640 nm in the spine (3,242 before). The drop at the top was not estimated, and neither grid has been through the sign-off command's deck.

Port buffers
------------

The partition's placement now buffers every port, scan_en and test_mode included, before repair, and repair_design keeps a 15% slew margin (10% on capacitance) at placement and global route. Run from the cached global placement with grid c:

===================== =============== =================
Stage (SS, ps)        rebuild-1       port buffers
===================== =============== =================
Placement WNS/TNS     +0.8 / 0.0      -1.2 / -6.6
Clock tree, repaired  -9.5 / -27.5    -17.8 / -124.6
Global route          -22.5 / -66.9   -28.9 / -257.2
Ports not buffered    171 (final)     0 (placement)
===================== =============== =================

A port counts as not buffered here when its net reaches anything but one buffer; the sign-off command fails the 60 of rebuild-1's 171 that meet logic. The buffers cost about 6 ps at global route, on the same paths as before. It is taken, because the sign-off command fails every port that meets logic with no buffer (60 in rebuild-1). A setup margin of 20 ps with every violating endpoint repaired (``-setup_margin 20 -repair_tns 100``) at global route changed WNS by 0.1 ps and made TNS worse (-193.8 against -66.9 ps), so it is not taken. The worst path at every stage is the PMT's merge compare (``u_lane/hash_q`` through ``u_pmt/merge`` and ``bypass_match`` to the ROB's code register), seven gates of 60 to 110 ps. Synthesis with ``abc -D 700`` gave a netlist of exactly the same 22,929 cells, so the mapping's delay target does not bind. That path needs a change in the RTL.

Useful skew at the top
----------------------

The top's 80 failing endpoints of route-top-1 are all crossbar reply registers (``u_reply_xbar/lrsp_*``). The paths that leave those registers have at least 321.2 ps of slack at SS, and the hold slack of their D pins at FF is at least 67.9 ps, on route-top-1's final database. The top's clock script now puts two BUFx4 buffers in front of each leaf group of those registers, beside them, before timing repair. The measured trial (a step-wise version that added buffers until each group was 55 ps late) placed 46 groups 55 to 80 ps later. From the cached placement of route-top-1:

==================== ================ ==================
Clock tree (SS, ps)  cts-top-2        useful skew
==================== ================ ==================
Tree WNS / TNS       -91.3 / -7337.8  -91.3 / -714.1
Repaired WNS / TNS   +0.2 / 0.0       0.0 / 0.0
Hold SS / FF         +16.6 / +10.0    +16.6 / +10.0
==================== ================ ==================

The gain is meant for routing, where route-top-1 lost 51 ps on these paths. The trial was not routed. The fixed count of two buffers was not run itself, and the own clock-tree check will read the delayed registers as skew.
