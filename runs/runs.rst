Runs
====

Each row is a run of the flow that decided something. Slack is at SS with 5% OCV, 10% on the typical-only macro views and 30 ps of setup uncertainty, with ideal clocks before the clock tree. Every slack that includes a macro path is an estimate. Hold, overflow and DRC are not measured before routing.

=================== ========== ================= ========= ========= ========= ========== ===== ================
Run                 Commit     Stage reached     WNS (ps)  TNS (ps)  Hold      Overflow   DRC   Area (cells)
=================== ========== ================= ========= ========= ========= ========== ===== ================
synth-depth         15170d4    synthesis         n/a       n/a       n/a       n/a        n/a   21,320 to 28,396
place-1 partition   15170d4    placement         -0.4      -0.4      not run   0 (groute) n/a   26,903
place-1 top         15170d4    placement         +9.7      0.0       not run   not run    n/a   26,551
cts-trial partition 15170d4    clock tree        -29.3     -426.6    588 bufs  not run    n/a   28,539
place-2 partition   2fa9981    placement         +0.8      0.0       not run   not run    n/a   24,927
place-2 top         2fa9981    placement         +9.5      0.0       not run   not run    n/a   26,532
cts-2 partition     2fa9981+   clock tree        -15.6     -40.3     +17/+9    n/a        n/a   26,803
route-1 partition   2fa9981+   global route      -22.0     -96.0     +24/+10   0          n/a   26,894
route-2 partition   a4187c0    GDS               -24.5     -632.9    +14/+4    0          0     26,894
signoff-1 partition a4187c0    sign-off run      -24.5     -632.8    +14/+4    0          71    26,894
eco-1 partition     a4187c0    routed ECO        -24.5     -654.9    +19/+7    n/a        n/a   stopped
cts-top-1 top       a4187c0    clock tree        -364.4    -61252.2  -156/-245 n/a        n/a   26,952
cts-top-2 top       d4446c1+   global route      -0.8      -2.5      +16/+10   0          n/a   29,613
signoff-2 partition d4446c1    sign-off run      -24.5     -632.8    +14/+4    0          71    26,894
eco-2 partition     d4446c1+   routed ECO        -58.8     -2841.5   +20/+7    n/a        0     not taken
route-top-1 top     037f8fe    GDS               -50.8     -829.6    +18/+2    0          0     29,778
signoff-top-1 top   037f8fe    sign-off run      -50.8     -829.6    +18/+2    0          836   29,778
trials-3 ports part 56fb0d6+   global route      -28.9     -257.2    +10/+10   0          n/a   n/a
trials-3 grid part  56fb0d6+   global route      -27.8     -201.0    +10/+10   0          n/a   n/a
trials-3 skew top   56fb0d6+   clock tree        0.0       0.0       +17/+10   n/a        n/a   n/a
rebuild-1 partition 56fb0d6    sign-off run      -26.3     -2956.3   +20/+5    0          70    26,853
rebuild-1 top       56fb0d6    sign-off run      -23.6     -525.5    -7/-3     0          841   29,970
trials-4 part       02e227f    global route      +0.1      0.0       +19/+10   0          n/a   26,692
trials-4 top        ec73ea3+   global route      +0.2      0.0       +39/+13   0          n/a   n/a
route-3 partition   02e227f+   sign-off run      -24.7     -1156.4   +20/+7    0          0     26,692
route-top-2 top     acf479b    GDS               -16.1     -21.1     +31/+9    0          0     25,922 grt
route-4 partition   35c0f63+   sign-off run      -2.4      -5.7      +19/+8    0          0     26,696
route-top-3 top     2548bb1+   timing groups     +3.4      0.0       +20/+0    0          0     26,523 grt
route-5 partition   9aa3fac    sign-off run      +4.8      0.0       +17/+7    0          0     26,696
route-top-4 top     205233b+   sign-off run      -2.9      -2.9      +27/+10   0          0     26,779
rebuild-2 partition cfa0d2d    sign-off run      +4.8      0.0       +17/+7    0          0     26,696
route-top-5 top     cfa0d2d    sign-off run      +19.5     0.0       +21/+7    0          0     26,321
rebuild-3 partition 41e4988    sign-off run      +4.8      0.0       +17/+7    0          0     26,696
rebuild-3 top       41e4988    sign-off run      -3.8      -4.0      +37/+16   0          0     28,835
eco-3 top           6ffb183*   sign-off run      +42.6     0.0       +33/+14   0          0     28,832
release-1.0 part.   621642c    sign-off run      +4.8      0.0       +17/+7    0          0     26,696
release-1.0 top     621642c    sign-off run      +33.5     0.0       +37/+16   0          0     28,828
eco1-1 top          bca154c    global route      -284.5    -24205.9  -31/-26   335        n/a   stopped
eco1-2 top          acbff6e    global route      -177.7    -11721.0  -31/-26   0          n/a   stopped
eco1-3 top          d9bbf13    detailed route    -107.0    -748.0    +41/+19   0          6,899 stopped
eco1-3 run 9 top    9cd6522    global route      -0.3      -0.3      +41/+18   0          n/a   not counted
eco1-4 run 9 top    5ab6532+   final, extracted  -77.4     -1341.4   +31/+12   0          0     not counted
clean-1.1 part.     f504615    sign-off run      +4.8      0.0       +17/+7    0          0     26,696
clean-1.1 top       97351b0    sign-off run      +42.6     0.0       +33/+14   0          0     28,832
clean-1.1 ECO top   cd89796    final, extracted  -102.7    -799.0    +35/+15   0          0     not counted
rebuild-4 part.     9d4985b    sign-off run      +4.8      0.0       +17/+7    0          0     26,696
rebuild-4 top 1     53db4c4    global route      -15.0     -91.9     +38/-24   0          n/a   stopped
rebuild-4 top       0ac8ef3    sign-off run      +34.3     0.0       +41/+10   0          0     28,149
=================== ========== ================= ========= ========= ========= ========== ===== ================

Records: synth-depth.rst, place-1.rst, cts-trial.rst, place-2.rst, cts-2.rst, route-1.rst, route-2.rst, signoff-1.rst, eco-1.rst, cts-top-1.rst, cts-top-2.rst, signoff-2.rst, eco-2.rst, route-top-1.rst, signoff-top-1.rst, trials-3.rst, rebuild-1.rst, trials-4.rst, route-3.rst, route-top-2.rst, route-4.rst, route-top-3.rst, route-5.rst, route-top-4.rst, rebuild-2.rst, route-top-5.rst, rebuild-3.rst, eco-3.rst, release-1.0.rst, eco1-1.rst, eco1-2.rst, eco1-3.rst, eco1-4.rst, rebuild-4.rst. DRC is the deck's count of markers in rules that stock blocks do not break; after routing it is the router's own count. Hold is the worst hold slack in ps at SS and FF. A commit marked + is that commit with the clock tree and global route scripts that the next commit adds, run from its placed database; for route-4 and route-top-3 it is that commit with the final stage taken from the routed database, and for route-top-4 that commit's routed ECO on a top whose earlier stages came from route-top-3 and 9875db6. The eco1 rows are the release 1.1 ECO on release 1.0's routed top, each run with the scripts of its commit; eco1-3's slack, total and hold are those of its last global-route round and its DRC the router's count when the detailed route was stopped. The eco1-4 and clean-1.1 ECO rows give the final stage's figures on the extracted wires before its repair round, and run 9's commit is 5ab6532 with run 9's placement and global route (9cd6522); clean-1.1 is one clean build in phases (runs/eco1-4.rst, section Clean build). rebuild-4 top 1 is the first top run of rebuild-4, whose global-route stage stopped the flow, and rebuild-4 top is the top rebuilt from its clock tree at 0ac8ef3, signed off with the configuration of ef1c073 (runs/rebuild-4.rst). A commit marked * is that commit's routed ECO and final stage on rebuild-3's routed top (41e4988).
