Whole sign-off run of the partition
===================================

``signoff run signoff/denc_shard.toml --out build/signoff/denc_shard`` was run in full on the routed partition of route-2 (commit a4187c0 with the final database of route-2), in both modes at SS, TT and FF. It took 35 minutes, most of it in power (workload activity) and IR drop. The verdict was SIGNOFF FAIL, because many checks now pass that signoff/pending still listed as open. Those rows are removed.

Checks that passed, apart from the pending rows: lock, design, bench, coverage (lines and branches 100%), mutants (90% of all and of control mutants), gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna (the kit has no antenna rules), power, lvs (metal traced to the cells' pins, since the kit has no LVS deck), corners, parasitics, clocks, sdc, constrained and exceptions.

Misses, each now a row in signoff/pending::

   slack: setup/func/SS: -0.024474 ns (at least 0) ... 120 of 7983 endpoints miss, by 0.6328 ns in all
   electrical: slew/func/SS: 24 pins over; worst u_lane/u_cache/lookup_hit_... 0.3426 ns (at most 0.32)
   electrical: port_buffers: 62 ports meet logic with no buffer or pad between
   ir: drop/VDD: 7.0619 % (at most 1), 49.4 mV at u_table/u_way0.u_ram (8.792, 23.328)
   ir: drop/VSS: 7.0944 % (at most 1), 49.7 mV at u_table/u_way0.u_ram (8.792, 22.944)
   drc: rule/M6.W.2: 71 of 'Max. vertical width of M6 : 640nm' ... stock blocks have none
   record: runs/signoff.csv has no row for denc_shard

================================== ===========================
Figure (sign-off run)              Value
================================== ===========================
Setup slack func SS / TT / FF (ps) -24.5 / +76.2 / +110.4
Hold slack func SS / TT / FF (ps)  +14.3 / +13.0 / +4.3
Mean clock arrival SS / FF (ps)    219.3 / 133.6
Clock skew (ps)                    45.4
Clock slew (ps)                    47.3
Power, workload at TT (mW)         32.8 (macros 19.3)
Static IR drop                     7.09%
Placed cells, utilization          26,894, 57.5%
Mutants caught                     90% all, 90% control
================================== ===========================

Every slack through a macro is an estimate, because the SRAM views are typical only.
