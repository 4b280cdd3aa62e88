source flow/lib/load.tcl
source flow/springbok_denc/eco1_common.tcl

# the router takes the nets that lost their wires from their new guides and
# keeps the others as they are
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route -output_drc $report_dir/eco1_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $report_dir/eco1_route_antennas.rpt

set violations [detailed_route_num_drvs]
if {$violations != 0} {
  flow_fail "$violations router violations after the ECO route"
}
if {![design_is_routed]} {
  flow_fail "nets left unrouted"
}

write_db $out_dir/2_route.odb
