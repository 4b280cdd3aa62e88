Placement at cache depth 12
===========================

Both levels were rebuilt from an empty build folder at ``CACHE_DEPTH`` 12 (``make -j2 THREADS=4 place-shard abstract-shard place-top check-floorplan check-withdrawn``, commit 2fa9981, 18 minutes 49 seconds). Synthesis gave 22,931 partition cells. The floorplan derived a core of 11,543 um2 from 3,309 um2 of cells and 2,809 um2 of macros at 53% (96.1 by 120.2 um), and a top die of 438.9 by 321.0 um (1.37:1) with 11.9 um channels and a 60.2 um spine.

The worst partition path now runs from the late head broadcast into the reply head register::

   Startpoint: srsp_head_lane[10] (input port clocked by clk)
                                     0.77   slack (MET)

The fill path (reply flop, PMT hash read, fill search, cache write enables) follows it by a few picoseconds. Every path at the top has more than 9 ps of slack.

=========================== ========== ==========
Figure                      Partition  Top
=========================== ========== ==========
WNS (ps)                    +0.8       +9.5
TNS (ps)                    0.0        0.0
Cells after placement       24,927     26,532
Utilization after placement 55.5%      72.2%
SLVT share                  0.1%       0.0%
Scan flops on chains        3,861      4,062
=========================== ========== ==========

``make check-floorplan`` passed at both levels (outline, utilization, channels, pin sides, macro orientation, layer limits, and 2 and 17 chains from ``scan_in[k]`` to ``scan_out[k]``). ``make check-withdrawn`` found no ``fakeram_256x128`` in any netlist. Hold, routing, IR drop and DRC were not run. The abstract views of the partition come from placement and are estimates for the top.
