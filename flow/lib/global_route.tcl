source flow/lib/corners.tcl

set ::clock_tree_built 1
read_flow_sdc $::env(SDC)
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_dont_use [concat [get_lib_cells *x1p*_ASAP7*] [get_lib_cells *xp*_ASAP7*] \
  [get_lib_cells DFFHQx4*] [get_lib_cells ICG*]]

set report_dir $out_dir/reports
file mkdir $report_dir

proc report_route {label} {
  global corners
  estimate_parasitics -global_routing
  set figures [list wns_ps [sta::worst_slack -max] tns_ps [sta::total_negative_slack -max]]
  foreach corner $corners {
    lappend figures hold_[string tolower $corner]_ps [sta::worst_slack -min -corner $corner]
  }
  foreach {key value} $figures {
    puts "$label: $key [format %.1f $value]"
  }
  return $figures
}

# global route fails on overflow by itself
pin_access
global_route -congestion_report_file $report_dir/grt_congestion.rpt -verbose
report_route groute

# repair on the routed estimate, then reroute what moved
repair_design -slew_margin 15 -cap_margin 10 -max_utilization 75
# a level's settings may repair setup to a margin that detailed routing
# then uses up
if {![info exists setup_margin]} {
  set setup_margin 0
}
repair_timing -setup -setup_margin $setup_margin -max_utilization 75
# a level's settings may keep more hold margin than the default 10 ps
if {![info exists hold_margin]} {
  set hold_margin 10
}
repair_timing -hold -hold_margin $hold_margin -max_utilization 75
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repaired.rpt
global_connect

repair_antennas -iterations 5
global_connect
check_placement -verbose
check_supply {VDD VSS}
check_constrained

set figures [report_route repaired]
set report_stage grt
source flow/lib/report.tcl
report_checks -path_delay max -group_path_count 40 -slack_max 0 -format end \
  > $report_dir/grt_violators.rpt

# detailed routing starts only with setup met at global route
if {[dict get $figures wns_ps] < 0} {
  flow_fail "setup misses by [format %.1f [expr {-[dict get $figures wns_ps]}]] ps at global route"
}
foreach corner $corners {
  set hold [dict get $figures hold_[string tolower $corner]_ps]
  if {$hold < -5} {
    flow_fail "hold misses by [format %.1f [expr {-$hold}]] ps at $corner at global route"
  }
}

write_db $out_dir/8_grt.odb
