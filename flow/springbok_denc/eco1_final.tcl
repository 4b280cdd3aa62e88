source flow/lib/corners.tcl
source flow/springbok_denc/eco1_common.tcl
source flow/springbok_denc/eco1_reroute.tcl

source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_dont_use [concat [get_lib_cells *x1p*_ASAP7*] [get_lib_cells *xp*_ASAP7*] \
  [get_lib_cells DFFHQx4*] [get_lib_cells ICG*]]

set ::clock_tree_built 1
read_flow_sdc $::env(SDC)
annotate $out_dir/eco1.spef
set columns [list routed]
set rows [dict create]
foreach {key value} [figures routed] {
  dict set rows $key [list $value]
}
set rerouted_again {}

# A setup miss alone on the extracted wires is first repaired by threshold
# voltage swaps only. A swapped cell keeps its footprint, pins and place, so
# every wire stays and no route is needed; the stage checks that and
# extracts again. A miss that is left goes to the repair round below.
set swapped {}
set last [dict map {key row} $rows {lindex $row end}]
if {![clean $last] && [dict get $last hold_ss_ps] >= 0 && [dict get $last hold_ff_ps] >= 0 &&
    [dict get $last slew_violations] == 0 && [dict get $last cap_violations] == 0} {
  set cells_before [cells]
  set connections_before [connections]
  # a swap marks its nets in the global router, which stops with signal 11
  # when it holds no route
  global_route -allow_congestion -congestion_report_file $report_dir/eco1_congestion_swap.rpt
  repair_timing -setup -setup_margin 0 -sequence "vt_swap" -match_cell_footprint -skip_pin_swap \
    -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp
  if {[connections] ne $connections_before} {
    flow_fail "the swaps changed a connection"
  }
  set block [ord::get_db_block]
  dict for {name cell} [cells] {
    set before [dict get $cells_before $name]
    if {$cell eq $before} {
      continue
    }
    set old [[ord::get_db] findMaster [lindex $before 0]]
    set new [[ord::get_db] findMaster [lindex $cell 0]]
    if {[lrange $cell 1 end] ne [lrange $before 1 end] || [$old getWidth] != [$new getWidth] ||
        [$old getHeight] != [$new getHeight]} {
      flow_fail "$name changed from $before to $cell, not by a swap of the same footprint"
    }
    lappend swapped "$name [lindex $before 0] -> [lindex $cell 0]"
  }
  puts "eco1: [llength $swapped] threshold-voltage swaps"
  annotate $out_dir/eco1.spef
  lappend columns swapped
  foreach {key value} [figures swapped] {
    dict lappend rows $key $value
  }
}

# a repair round on the extracted wires when a miss is left, with
# the global-route stage's scaled estimate for the nets that it edits
if {![clean [dict map {key row} $rows {lindex $row end}]]} {
  set cells_before [cells]
  set connections_before [connections]
  scale_repair_estimate
  est::set_parasitics_src placement
  repair_design -slew_margin 10 -cap_margin 10 -max_utilization 75
  repair_timing -setup -setup_margin 2 -sequence "sizeup,swap,vt_swap,buffer" \
    -skip_gate_cloning -skip_buffer_removal -max_utilization 75
  set eco_routed 1
  source flow/springbok_denc/eco.tcl
  size_up_slew_drivers 320 10
  global_connect
  place_new_cells $cells_before
  set rerouted_again [unroute_changed $cells_before $connections_before]
  puts "eco1: repair round, [llength $rerouted_again] nets to route"
  global_route -congestion_report_file $report_dir/eco1_congestion_repair.rpt
  route_from_guides $report_dir/eco1_repair_drc.rpt
  set violations [detailed_route_num_drvs]
  if {$violations != 0} {
    flow_fail "$violations router violations after the repair round"
  }
  annotate $out_dir/eco1.spef
  lappend columns repaired
  foreach {key value} [figures repaired] {
    dict lappend rows $key $value
  }
}

fill_rows
check_partitions $report_dir/eco1_start.txt

# the database and DEF are written before extraction, which drops the
# router's patches
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# one extraction for both corners; the figures keep the flow's margins
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/final.spef
}
check_constrained
lappend columns final
foreach {key value} [figures final] {
  dict lappend rows $key $value
}
report_clock_skew -digits 1
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} \
  > $report_dir/final_hold_paths.rpt
set report_stage final
source flow/lib/report.tcl

# the routed top without the supply grid, and the spine's centre, where the
# crossbar and the new cells lie, with cells only
save_image -width 300 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $out_dir/final.png
save_image -area {150 120 290 210} -width 600 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} $out_dir/eco1_region.png

# changes against the release database
set start [read_state $report_dir/eco1_start.txt]
set now [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set now [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
set added {}
set resized {}
set resized_names [dict create]
set moved {}
dict for {name cell} $now {
  if {![dict exists $start $name]} {
    lappend added "$name [lindex $cell 0]"
  } else {
    set before [dict get $start $name]
    if {[lindex $before 0] ne [lindex $cell 0]} {
      lappend resized "$name [lindex $before 0] -> [lindex $cell 0]"
      dict set resized_names $name 1
    }
    if {[lrange $before 1 end] ne [lrange $cell 1 end]} {
      lappend moved $name
    }
  }
}
set removed {}
dict for {name cell} $start {
  if {![dict exists $now $name]} {
    lappend removed "$name [lindex $cell 0]"
  }
}
set rerouted $rerouted_again
foreach name {eco1_rerouted.txt eco1_rerouted_groute.txt} {
  if {[file exists $report_dir/$name]} {
    set file [open $report_dir/$name]
    set rerouted [concat $rerouted [split [string trim [read $file]] \n]]
    close $file
  } elseif {$name eq "eco1_rerouted.txt"} {
    flow_fail "no $name"
  }
}
set rerouted [lsort -unique $rerouted]

set record [open $report_dir/eco1_changes.txt w]
puts -nonewline $record [format "%-16s" figure]
foreach column $columns {
  puts -nonewline $record [format " %10s" $column]
}
puts $record ""
dict for {key row} $rows {
  puts -nonewline $record [format "%-16s" $key]
  foreach value $row {
    puts -nonewline $record [format " %10s" $value]
  }
  puts $record ""
}
puts $record "\npartitions"
foreach name [lsort [dict keys $start u_shard*]] {
  set before [dict get $start $name]
  if {[lindex $before 0] ne "denc_shard"} {
    continue
  }
  set after [dict get $now $name]
  puts $record "$name [lrange $before 1 end] -> [lrange $after 1 end]\
    [expr {$before eq $after ? {unmoved} : {MOVED}}]"
}
foreach {title items} [list "cells added" $added "cells removed" $removed "cells resized" $resized \
                         "start cells moved (resized cells only)" $moved \
                         "threshold-voltage swaps on the extracted wires" $swapped "nets rerouted" $rerouted] {
  puts $record "\n$title [llength $items]"
  puts $record [join [lsort $items] \n]
}
close $record
puts "eco1: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized,\
  [llength $moved] moved, [llength $rerouted] nets rerouted"

# a start cell moves only when it is resized
foreach name $moved {
  if {![dict exists $resized_names $name]} {
    flow_fail "start cell $name moved without a resize"
  }
}
