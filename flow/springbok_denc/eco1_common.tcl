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

# Pins over the slew limit on nets that the repairs skip, such as the
# scan_en leaves that take the new flops and are constant in the functional
# mode, get their drivers sized up, one size a pass.
proc size_up_slew_drivers {limit_ps margin} {
  set block [ord::get_db_block]
  set_max_transition [expr {$limit_ps * (1.0 - $margin / 100.0)}] [current_design]
  for {set pass 0} {$pass < 4} {incr pass} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set drivers {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $text] {
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        dict set drivers [file dirname [get_full_name $driver]] $pin
      }
    }
    set changed 0
    dict for {name pin} $drivers {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![regexp {^([A-Z0-9]+)x(\d+)(f?)_ASAP7_75t_(\w+)$} \
                                   [[$inst getMaster] getName] master family drive fast vt]} {
        continue
      }
      set best {}
      foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
          if {[regexp "^${family}x(\\d+)f?_ASAP7_75t_${vt}\$" [$candidate getName] whole larger] &&
              $larger > $drive && ($best eq {} || $larger < [lindex $best 0])} {
            set best [list $larger $candidate]
          }
        }
      }
      if {$best ne {}} {
        puts "eco1: $name $master -> [[lindex $best 1] getName] for slew at $pin"
        $inst swapMaster [lindex $best 1]
        set changed 1
      }
    }
    if {!$changed} {
      break
    }
  }
  set_max_transition 1e6 [current_design]
}

# The placement estimate read the patch's nets shorter than their global
# routes: over eco1-3's 4,651 routed nets the global route's wire
# capacitance was 1.53 times the kit's signal value per um of their half
# perimeter (1.94 for nets of 20 to 50 um), and three rounds on the plain
# estimate ended at -74.8 and -85.0 ps while the repairs read +12.9 ps. So
# the repairs' estimate takes the kit's signal wire values scaled by
# eco1_estimate_scale; the global-route estimate keeps the layers' values.
proc scale_repair_estimate {} {
  global kit_dir eco1_estimate_scale
  if {![info exists eco1_estimate_scale]} {
    set eco1_estimate_scale 1.6
  }
  set handle [open $kit_dir/setRC.tcl]
  if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} [read $handle] -> wire_r wire_c]} {
    flow_fail "no signal wire values in the kit's setRC.tcl"
  }
  close $handle
  set_wire_rc -signal -resistance [expr {$wire_r * $eco1_estimate_scale}] \
    -capacitance [expr {$wire_c * $eco1_estimate_scale}]
  puts "eco1: repairs estimate wires at [expr {$wire_r * $eco1_estimate_scale}] and\
    [expr {$wire_c * $eco1_estimate_scale}] a um"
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
  # a site free on each side of a moving cell, for pin access on M2
  set moving {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
      lappend moving [$inst getName]
    }
  }
  if {$moving ne {}} {
    set_placement_padding -instances [get_cells $moving] -left 1 -right 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
