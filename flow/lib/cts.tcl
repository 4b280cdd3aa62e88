source flow/lib/corners.tcl

read_flow_sdc $::env(SDC)
source $kit_dir/setRC.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use [concat [get_lib_cells *x1p*_ASAP7*] [get_lib_cells *xp*_ASAP7*] \
  [get_lib_cells DFFHQx4*] [get_lib_cells ICG*]]

proc macro_insts {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc detach_macro_clocks {pin} {
  set detached {}
  foreach inst [macro_insts] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      flow_fail "macro [$inst getName] has no clock on $pin"
    }
    lappend detached $iterm
    $iterm disconnect
  }
  puts "cts: [llength $detached] macro clock pins detached"
  return $detached
}

# each macro joins the net of the leaf buffer nearest its clock pin, so that
# it is clocked as the registers around it are
proc attach_macro_clocks {iterms} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      lappend leaves $inst
    }
  }
  if {$leaves eq {}} {
    flow_fail "no leaf buffers in the clock tree"
  }
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set best {}
    set best_distance {}
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set net [[$best findITerm Y] getNet]
    $iterm connect $net
    puts "cts: [[$iterm getInst] getName] on [$net getName],\
      [format %.1f [expr {$best_distance / 1000.0}]] um from [$best getName]"
  }
}

# latest arrival at the pin in ps
proc clock_arrival {pin_name} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set latest {}
  while {[$paths has_next]} {
    set arrival [[$paths next] arrival]
    if {$latest eq {} || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  return [expr {$latest * 1e12}]
}

# whether a tree buffer is driven from the clock port through buffers alone
proc ungated_buffer {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

# useful skew: the clock pin moves to the output of the nearest tree buffer
# that arrives about that much later at the slow corner. A buffer behind a
# clock gate is no candidate, since its clock stops with the gate's enable.
proc delay_clock_pins {delays} {
  set block [ord::get_db_block]
  sta::worst_slack -max
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [ungated_buffer $inst]} {
      lappend buffers [list $inst [clock_arrival [$inst getName]/Y]]
    }
  }
  foreach {pin_name delay} $delays {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      flow_fail "no pin $pin_name to delay"
    }
    set target [expr {[clock_arrival $pin_name] + $delay}]
    lassign [$iterm getAvgXY] found x y
    set best {}
    foreach candidate $buffers {
      lassign $candidate inst arrival
      lassign [$inst getLocation] inst_x inst_y
      set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      if {abs($arrival - $target) < 12 && ($best eq {} || $distance < [lindex $best 1])} {
        set best [list $inst $distance $arrival]
      }
    }
    if {$best eq {}} {
      flow_fail "no tree buffer arrives $delay ps after $pin_name"
    }
    lassign $best inst distance arrival
    $iterm disconnect
    $iterm connect [[$inst findITerm Y] getNet]
    puts "cts: $pin_name on [[$inst findITerm Y] getName], [format %.1f $arrival] ps,\
      [format %.1f [expr {$distance / 1000.0}]] um away"
  }
  estimate_parasitics -placement
}

# mean arrival in ps of the top's own register clock pins at the slow corner
proc register_mean_arrival {} {
  estimate_parasitics -placement
  sta::worst_slack -max
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    set total [expr {$total + [clock_arrival [get_full_name $pin]]}]
    incr count
  }
  if {$count == 0} {
    flow_fail "no register clock pins to balance against"
  }
  return [expr {$total / $count}]
}

# skew and latency a corner at a time, since a report over both pairs the
# fast corner's early arrival with the slow one's late arrival
proc report_tree {label} {
  global corners
  estimate_parasitics -placement
  foreach corner $corners {
    puts "$label: clock at $corner"
    report_clock_skew -scenes $corner -digits 1
    report_clock_latency -scenes $corner -digits 1
  }
  set figures [list wns_ps [sta::worst_slack -max] tns_ps [sta::total_negative_slack -max]]
  foreach corner $corners {
    lappend figures hold_[string tolower $corner]_ps [sta::worst_slack -min -corner $corner] \
      hold_tns_[string tolower $corner]_ps [sta::total_negative_slack -min -corner $corner]
  }
  foreach {key value} $figures {
    puts "$label: $key [format %.1f $value]"
  }
}

source flow/$block/clock.tcl
global_connect

# the SDC turns to propagated clocks once the tree is built
set ::clock_tree_built 1
read_flow_sdc $::env(SDC)
estimate_parasitics -placement
delay_clock_pins $clock_pin_delays
report_tree tree

# a level's settings may repair setup to a margin that detailed routing
# then uses up
if {![info exists setup_margin]} {
  set setup_margin 0
}
repair_timing -setup -setup_margin $setup_margin -max_utilization 75
repair_timing -hold -hold_margin $hold_margin -max_utilization 75
global_connect
detailed_placement
check_placement -verbose
check_supply {VDD VSS}
check_constrained
report_tree repaired

set report_stage cts
source flow/lib/report.tcl

write_db $out_dir/7_cts.odb
