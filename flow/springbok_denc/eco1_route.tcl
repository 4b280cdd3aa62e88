source flow/lib/load.tcl
source flow/springbok_denc/eco1_common.tcl
source flow/springbok_denc/eco1_reroute.tcl

# Every signal net is routed again from its guides. Kept wires stalled the
# router in eco1-3 run 7: 20,597 violations after its first pass (40 min,
# against the release route's 10,653 in 14 min) and 6,899 after its third.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
route_from_guides $report_dir/eco1_route_drc.rpt
check_antennas -report_file $report_dir/eco1_route_antennas.rpt

set violations [detailed_route_num_drvs]
if {$violations != 0} {
  flow_fail "$violations router violations after the ECO route"
}
if {![design_is_routed]} {
  flow_fail "nets left unrouted"
}

write_db $out_dir/2_route.odb
