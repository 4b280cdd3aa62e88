Routed ECO of the partition, first trial
========================================

``flow/lib/eco_route.tcl`` was run once on the routed partition (``9_route.odb`` of route-2), outside make, into a scratch folder. It extracts the routed database, repairs slew, setup and hold on those parasitics, reroutes the nets of every new, resized or moved instance and extracts again. The first attempt stopped in ``repair_design`` with RSZ-0089, because no wire resistance was set for the estimate of new wires. The script now sources the kit's wire settings first.

The second attempt read the routed database as sign-off did, and repaired::

   routed: wns_ps -24.5
   routed: tns_ps -654.9
   [INFO RSZ-0038] Inserted 2 buffers in 3 nets.
   [INFO RSZ-0099] Repairing 112 out of 112 (100.00%) violating endpoints...
   [INFO RSZ-0032] Inserted 15 hold buffers.
   eco: 89 nets rerouted

Detailed routing then did not converge. It reported 485,323 violations at 50% of the first pass and 772,800 at 60%, and was stopped after nine minutes. With 89 nets to reroute, the router was working on the whole design, which suggests that it had no guides for the nets that were not touched. The next trial keeps the global route's guides for every net (a full ``global_route`` before the repair), as the clean reroute of the routed partition did. The partition's final database is still that of route-2.
