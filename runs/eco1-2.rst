ECO 1, second iteration: taps ahead of the hold buffers, new nets, spread cells
===============================================================================

Two more runs of the release 1.1 ECO stage went to global route on release 1.0's routed top, with the fixes that runs/eco1-1.rst named, in the same working build and at 8 threads. Run 3 is the scripts of commit acbff6e.

The stage now takes each input of the patch ahead of release 1.0's buffers and inverter pairs (36 inputs, the lanes' PMT index among them, now straight off the partitions' ``lreq_pmt`` pins), and removes the four buffers left without a load; hold repair put back 63 hold buffers. It moves the 545 tapped nets onto new nets, because their extracted values did not include the new loads: in run 2 ``u_shard3/lreq_pmt[1]`` drove 22 loads at 244 ps of slew while the placement stage read +14.7 ps, and global route read -412.3 ps. It then spreads the new cells with the global placer (density 0.5, one site of padding each side) with every start cell locked, and stops if a start cell moved. Global routing gets 20 overflow iterations.

====================== ============ ============ ============ ============ ============ ============
At SS unless named     Run 1 placed Run 1 GR     Run 2 placed Run 2 GR     Run 3 placed Run 3 GR
====================== ============ ============ ============ ============ ============ ============
Overflow               n/a          335          n/a          54           n/a          0
Setup                  +12.0 ps     -284.5 ps    +14.7 ps     -412.3 ps    +13.0 ps     -177.7 ps
Setup TNS              0            -24,206 ps   0            -81,406 ps   0            -11,721 ps
Hold at SS             +44.9 ps     -30.5 ps     +44.4 ps     -30.5 ps     +42.6 ps     -30.5 ps
Hold at FF             +19.9 ps     -25.5 ps     +20.0 ps     -25.5 ps     +20.0 ps     -25.5 ps
Slew misses            0            271          0            803          0            70
Wire of changed nets   n/a          175,329 um   n/a          86,494 um    n/a          78,342 um
====================== ============ ============ ============ ============ ============ ============

Run 3 routed 4,651 changed nets with no overflow, and the partitions kept their places. The worst setup paths run from the crossbar's reset register (``g_lane[0].u_egress`` reset flop) to the ``target`` registers of shard 2 (-177.7, -170.5 and -169.4 ps): the reset net now carries the patch's loads without a buffer tree. The slew misses, up to 37 ps over the 320 ps limit, sit behind ``u_request_xbar/lreq_refused_*`` nets. The hold figures are the same in all three runs and lie on release paths outside the crossbar (``clear_busy[6]`` into the reply crossbar at -25.5 ps at FF, ``key_data[389]`` into lane 6's ingress), since this stage estimates every net and reads no SPEF. The new cells form one block at about x 190 to 250 um and y 150 to 180 um rather than spreading along the spine.

Detailed routing was not run, and ``equiv``, ``frozen`` and the scan check were not run again on this placement. Next: a buffer tree for the crossbar's reset net, a repair round on the global-route estimate, then detailed routing and the sign-off run.
