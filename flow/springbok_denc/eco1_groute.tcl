source flow/lib/corners.tcl
source flow/springbok_denc/eco1_common.tcl

source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_dont_use [concat [get_lib_cells *x1p*_ASAP7*] [get_lib_cells *xp*_ASAP7*] \
  [get_lib_cells DFFHQx4*] [get_lib_cells ICG*]]

set ::clock_tree_built 1
read_flow_sdc $::env(SDC)
file delete $report_dir/eco1_rerouted_groute.txt

# Global-route estimates for the nets without wires, and the release's
# extracted values for the nets that keep their wires. estimate_parasitics
# replaces every SPEF value (29,497 unannotated drivers after it on eco1-2's
# database, where the SPEF alone leaves 4,808), a SPEF read after it drops
# every estimate, and est::estimate_parasitic_net estimates a net by its
# Steiner tree even with the global-routing source set (eco1-3's first run:
# 2.49 fF on an OR4x1's net, as placed). So the estimates are written to a
# SPEF, joined with the release's, and the joined file is read.
proc hybrid_parasitics {spef label} {
  global corners out_dir
  set list $out_dir/eco1_${label}_unwired.txt
  set file [open $list w]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    # nets of one pin, such as unread inputs, have no route to estimate
    if {![$net isSpecial] && [$net getWire] eq "NULL" &&
        [$net getITermCount] + [$net getBTermCount] > 1} {
      puts $file [$net getName]
      incr count
    }
  }
  close $file
  set estimate $out_dir/eco1_${label}_estimate.spef
  foreach old [glob -nocomplain $out_dir/eco1_${label}_estimate*.spef] {
    file delete $old
  }
  estimate_parasitics -global_routing -spef_file $estimate
  set written [lsort [glob -nocomplain $out_dir/eco1_${label}_estimate*.spef]]
  if {$written eq {}} {
    flow_fail "estimate_parasitics wrote no SPEF"
  }
  set merged $out_dir/eco1_${label}.spef
  puts [exec python3 flow/springbok_denc/eco1_merge_spef.py --extracted $spef \
          --estimated [lindex $written 0] --nets $list --out $merged]
  foreach corner $corners {
    read_spef -corner $corner $merged
  }
  est::set_parasitics_src global_routing
  puts "eco1: $count nets without wires take their global-route estimates ([file tail [lindex $written 0]])"
  report_parasitic_annotation
}

proc stage_reports {label} {
  global report_dir
  report_checks -path_delay max -corner SS -group_path_count 5 -fields {slew cap fanout} \
    > $report_dir/eco1_${label}_setup.rpt
  report_checks -path_delay min -corner FF -group_path_count 5 -fields {slew cap fanout} \
    > $report_dir/eco1_${label}_hold.rpt
  report_check_types -max_slew -max_capacitance -violators > $report_dir/eco1_${label}_electrical.rpt
}

# Incremental global routing of the changed nets had not ended after 25
# minutes of maze routing, where the release routed the whole block in 22 s,
# and the full route was still removing overflow after 19 of its 50 extra
# iterations, both with the new cells in one stretch of the spine. So every
# net without wires gets new guides in up to 20 overflow iterations, and
# the detailed router, which keeps the wires that the nets still have,
# settles what overflow is left.
pin_access
global_route -congestion_iterations 20 -allow_congestion \
  -congestion_report_file $report_dir/eco1_congestion.rpt -verbose

# In eco1-2 the figures came from global-route estimates of every net, the
# release's clock tree among them (clk arrival 360.7 ps at a crossbar
# register against 473.3 ps extracted), and read -177.7 ps of setup and
# -25.5 ps of hold at FF on a release scan path that its SPEF times at
# +27.4 ps. The nets that keep their wires now keep their extracted values.
hybrid_parasitics $::env(SPEF) groute
check_constrained
set columns [list "global route"]
set rows [dict create]
foreach {key value} [figures "global route"] {
  dict set rows $key [list $value]
}
stage_reports groute

# Repair rounds on those values. The global-routing source stops the
# repairs with RSZ-0074 on the first net that keeps its wires, which the
# global router has no route for (eco1-3), so the source is the placement
# estimate, which only the nets that a repair edits take: the others keep
# their global-route estimate or extracted values. A round ends with the
# changed nets' new guides and values; the next starts if a miss is left,
# up to eco1_groute_rounds, and the rounds stop when the worst setup slack
# no longer gains.
if {![info exists eco1_groute_rounds]} {
  set eco1_groute_rounds 4
}

scale_repair_estimate

set rerouted {}
for {set round 1} {$round <= $eco1_groute_rounds} {incr round} {
  set last [dict map {key row} $rows {lindex $row end}]
  if {[clean $last]} {
    break
  }
  if {$round > 1 && [dict get $last wns_ss_ps] <= [lindex [dict get $rows wns_ss_ps] end-1]} {
    puts "eco1: round [expr {$round - 1}] gained nothing on setup, no further round"
    break
  }
  set cells_before [cells]
  set connections_before [connections]
  est::set_parasitics_src placement
  repair_design -slew_margin 10 -cap_margin 10 -max_utilization 75
  repair_timing -setup -setup_margin 2 -sequence "sizeup,swap,vt_swap,buffer" \
    -skip_gate_cloning -skip_buffer_removal -max_utilization 75
  set eco_routed 1
  source flow/springbok_denc/eco.tcl
  repair_design -slew_margin 10 -cap_margin 10 -max_utilization 75
  size_up_slew_drivers 320 10
  global_connect
  place_new_cells $cells_before
  figures "round $round estimate"

  # the nets of new, moved and resized cells lose their wires and get new
  # guides with the others
  set changed [unroute_changed $cells_before $connections_before]
  set rerouted [concat $rerouted $changed]
  puts "eco1: round $round, [llength $changed] nets to route again"
  global_route -congestion_iterations 20 -allow_congestion \
    -congestion_report_file $report_dir/eco1_congestion_round$round.rpt -verbose
  hybrid_parasitics $::env(SPEF) round$round
  lappend columns "round $round"
  foreach {key value} [figures "round $round"] {
    dict lappend rows $key $value
  }
  stage_reports round$round
}
set file [open $report_dir/eco1_rerouted_groute.txt w]
puts $file [join [lsort -unique $rerouted] \n]
close $file

set file [open $report_dir/eco1_groute_figures.txt w]
puts -nonewline $file [format "%-16s" figure]
foreach column $columns {
  puts -nonewline $file [format " %14s" $column]
}
puts $file ""
dict for {key row} $rows {
  puts -nonewline $file [format "%-16s" $key]
  foreach value $row {
    puts -nonewline $file [format " %14s" $value]
  }
  puts $file ""
}
close $file

check_placement -verbose
check_partitions $report_dir/eco1_start.txt
write_db $out_dir/1_eco.odb
