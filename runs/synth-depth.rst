Cache depth from the first synthesis
====================================

The partition was synthesized at five cache depths with ``make synth-shard CACHE_DEPTH=n`` (commit 15170d4, hierarchical Yosys synthesis with clock gating and delay-driven mapping). The plan estimates 23,000 cells per partition and accepts depths from 8 to 24.

===== ===============
Depth Partition cells
===== ===============
8     21,320
12    22,931
16    24,616
20    27,003
24    28,396
===== ===============

Each cache entry costs about 430 cells (a 64-bit hash register, its two search comparators and the write enables). Depth 12 comes nearest 23,000, so ``CACHE_DEPTH`` defaults to 12. The top's own logic synthesized to 23,231 cells against the planned 14,000, within the locked ceiling of 28,000. The top holds about 4,000 registers (the two-entry ingress buffers, the ingress and egress registers and two stages of each crossbar), more than the estimate allowed for.
