source flow/lib/load.tcl

set report_dir $out_dir/reports
file mkdir $report_dir

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $report_dir/route_antennas.rpt

if {![design_is_routed]} {
  flow_fail "nets left unrouted"
}
set drc [open $report_dir/route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc]]
close $drc
puts "route: violations $violations"

write_db $out_dir/9_route.odb
