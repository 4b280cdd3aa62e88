source flow/lib/stitch.tcl

set report_dir $out_dir/reports
file mkdir $report_dir

# the database escapes the brackets of hierarchical names
proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc figures {label} {
  global corners
  set figures {}
  foreach corner $corners {
    set name [string tolower $corner]
    lappend figures \
      wns_${name}_ps [format %.1f [sta::worst_slack -max -corner $corner]] \
      tns_${name}_ps [format %.1f [sta::total_negative_slack -max -corner $corner]] \
      hold_${name}_ps [format %.1f [sta::worst_slack -min -corner $corner]]
  }
  lappend figures slew_violations [sta::max_slew_violation_count] \
    cap_violations [sta::max_capacitance_violation_count]
  foreach {key value} $figures {
    puts "eco1 $label: $key $value"
  }
  return $figures
}

proc cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc connections {} {
  set connections {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

# every cell of the start with its master, place and orientation, fill left out
proc write_state {path} {
  set file [open $path w]
  dict for {name cell} [cells] {
    puts $file "$name [join $cell { }]"
  }
  close $file
}

proc read_state {path} {
  set file [open $path]
  set state [dict create]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+) (.*)$} $line -> name rest]} {
      dict set state $name [split $rest " "]
    }
  }
  close $file
  return $state
}

# the partitions stand where they stood, in the same orientation
proc check_partitions {path} {
  set start [read_state $path]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_shard* [$inst getName]]} {
      continue
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $start [$inst getName]] || [dict get $start [$inst getName]] ne $now} {
      flow_fail "partition [$inst getName] moved: $now"
    }
    incr count
  }
  if {$count != 8} {
    flow_fail "$count partitions found, 8 expected"
  }
  puts "eco1: 8 partitions at their start places"
}

# the scan input that a flop's output feeds, a flop's SI or a partition's
# scan_in; none where the output reaches a port
proc scan_successor {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL" || [$net getBTermCount] > 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {($pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]) ||
        ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
      return $iterm
    }
  }
  return ""
}

proc clock_port {flop} {
  return [clock_root [$flop findITerm CLK]]
}

# extraction reorders every wire and drops the router's patches, so each
# wire is kept as its net's global wire meanwhile and put back after
proc annotate {spef} {
  global corners kit_dir
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
      set copy [odb::dbWire_create $net 1]
      $copy append $wire
      lappend kept $net $copy [$net isWireOrdered]
    }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $spef
  [ord::get_db_block] destroyParasitics [[ord::get_db_block] getNets]
  foreach {net copy ordered} $kept {
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append $copy
    odb::dbWire_destroy $copy
    $net setWireOrdered $ordered
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc clean {figures} {
  foreach {key value} $figures {
    if {([string match wns_* $key] || [string match hold_* $key]) && $value < 0} {
      return 0
    }
    if {[string match *_violations $key] && $value > 0} {
      return 0
    }
  }
  return 1
}

# nets whose pins changed, or whose cells are new, moved or resized, lose
# their wires; returns their names
proc unroute_changed {cells_before connections_before} {
  set block [ord::get_db_block]
  set changed [dict create]
  dict for {name cell} [cells] {
    if {![dict exists $cells_before $name] || $cell ne [dict get $cells_before $name]} {
      dict set changed $name 1
    }
  }
  set rerouted {}
  dict for {name pins} [connections] {
    set dirty [expr {![dict exists $connections_before $name] ||
                     $pins ne [dict get $connections_before $name]}]
    foreach pin $pins {
      if {[dict exists $changed [file dirname $pin]]} {
        set dirty 1
      }
    }
    if {$dirty} {
      lappend rerouted $name
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  return $rerouted
}

# only new and resized cells move; partitions and every other start cell stay
proc place_new_cells {cells_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
        [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
