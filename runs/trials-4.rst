Trials after rebuild-1: RTL fixes and budgets to global route
=============================================================

The RTL changes of commit ec73ea3 (ROB write register, clock gates behind ``denc_clock_gate``, one reply arbiter at the top) and the flow of 5c93bd7 (grid with 0.6 um M8 straps, port buffers, slew margin, useful skew on the top's reply registers) were run through make in a working build, the partition with 8 or 12 threads and the top with 6 or 4. The top was run beside it to global route from the partition's views of rebuild-1, whose ports are unchanged, so its figures at the partition pins are estimates until it is run with the new views. Figures are at SS in the functional mode.

Partition
---------

The first run (ec73ea3 with the head register gated) moved the lane paths out of the violators. At the clock tree the worst paths no longer ran through the PMT compare into the ROB, but from the partition input ``srsp_head_lane`` through the arbiter copy and the pop into the reply queue's pointers and the head register's clock gate::

   Startpoint: srsp_head_lane[23] (input port clocked by clk)
   Endpoint: u_table/head_take_..._DFFHQNx1_ASAP7_75t_L_D
     600.00  858.83 v input external delay
                                -15.71   slack (VIOLATED)

Global route repaired to -26.1 ps on the same paths (9 endpoints), against -22.5 ps on the lane paths in rebuild-1. The port buffers added since rebuild-1 put a buffer on this input, and the 600 ps budget left 337 ps inside for the buffer, the lane compare against eight heads, the pop and the next state.

Loading the head register on an enable rather than through its gate made it worse: -46.2 ps at the clock tree, because the pop then fans out to 23 multiplexer selects. The gate was put back.

The top was then measured at the pins (below), and the heads arrive about 560 ps after the receiving partition's registers' clock. The budget of ``srsp_head_valid`` and ``srsp_head_lane`` was set to 560 ps in the SDC and in the sign-off configuration (implementation plan, section Port budgets). Placement moved from -15.3 to -3.4 ps, the clock tree to -4.7 ps, and global route to -7.6 ps, where only the head gate's enable failed. The gate's clock pin stood 88 ps ahead of the registers' clock, so the gate's clock delay went from 30 to 45 ps. The first try put the gate on a tree buffer behind the request flop's gate, since the search took any tree buffer that arrived at the right time (-19.3 ps). The clock script now takes only buffers that the clock port drives through buffers alone, and the gate went onto ``clkbuf_6_30__f_clk_regs`` at 219.5 ps.

A setup margin of 8 ps in the repair at global route gave -1.7 ps, against +0.1 ps without it, so the margin was not kept. Detailed routing starts from the +0.1 ps database.

=============================== ========= ========= ========= ========= =============
Partition run                   Place     CTS       GRT       GRT hold  Worst at GRT
=============================== ========= ========= ========= ========= =============
rebuild-1 (56fb0d6)             -0.3      -9.5      -22.5     not read  lane to ROB
heads 600 ps, gated head        -5.4      -15.7     -26.1     not read  heads to pop
heads 600 ps, enabled head      -15.3     -46.2     not run   n/a       heads to head
heads 560 ps, gate at +30 ps    -3.4      -4.7      -7.6      not read  head gate
gate at +45 ps, gated buffer    n/a       -4.4      -19.3     n/a       head gate
gate at +45 ps                  n/a       -4.4      +0.1      +19/+10   none
same, repair margin 8 ps        n/a       -4.4      -1.7      +19/+10   not kept
=============================== ========= ========= ========= ========= =============

The partition synthesizes to 22,583 cells with five clock gates (22,929 in rebuild-1), and global route has no overflow.

Top
---

With one arbiter copy the top synthesizes to 16,933 cells, against 23,231. Placement with ideal clocks moved from +2.3 ps in rebuild-1 and -15.2 ps with the per-lane re-decode of the grant to -4.8 ps once each lane takes its winners from the arbiter directly. The clock tree came to -5.5 ps and global route to +0.2 ps (TNS 0), with hold at +26.5 ps at SS and +9.9 ps at FF, from the rebuild-1 partition views. In the clock tree database the heads of the farthest partition reach ``u_shard0`` 563 ps after its registers' clock and ``u_shard4`` with 4.2 ps to spare against the partition's own setup::

   412.9  710.4 ^ u_shard7/srsp_lane[1] (denc_shard)
    78.8  789.2 ^ place5632/Y (BUFx10_ASAP7_75t_L)
    96.7  885.9 ^ place5630/Y (BUFx3_ASAP7_75t_L)
    77.4  963.4 ^ place5629/Y (BUFx5_ASAP7_75t_L)
   109.7 1073.1 ^ u_shard0/srsp_head_lane[22] (denc_shard)

The global route of the top was run twice more than planned: once it was stopped with the partition's runs, and once its script was edited while it ran, which OpenROAD reads as it goes. Flow scripts are now left alone while a run uses them.

Not run yet
-----------

Detailed routing, the routed ECO, the deck, IR drop and the sign-off command on either level, and the top with the new partition views.
