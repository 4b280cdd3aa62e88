source flow/lib/corners.tcl
source flow/springbok_denc/eco1_common.tcl

source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# Incremental global routing of the changed nets had not ended after 25
# minutes of maze routing, where the release routed the whole block in 22 s,
# and the full route was still removing overflow after 19 of its 50 extra
# iterations, both with the new cells in one stretch of the spine. So every
# net gets new guides in up to 20 overflow iterations, and
# the detailed router, which keeps the wires that the nets still have,
# settles what overflow is left.
pin_access
global_route -congestion_iterations 20 -allow_congestion \
  -congestion_report_file $report_dir/eco1_congestion.rpt -verbose

set ::clock_tree_built 1
read_flow_sdc $::env(SDC)
estimate_parasitics -global_routing
check_constrained
figures "global route"
report_checks -path_delay max -corner SS -group_path_count 5 -fields {slew cap fanout} \
  > $report_dir/eco1_groute_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -fields {slew cap fanout} \
  > $report_dir/eco1_groute_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco1_groute_electrical.rpt
check_partitions $report_dir/eco1_start.txt

write_db $out_dir/1_eco.odb
