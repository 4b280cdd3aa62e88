source flow/lib/corners.tcl

set report_dir $out_dir/reports
file mkdir $report_dir

source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_dont_use [concat [get_lib_cells *x1p*_ASAP7*] [get_lib_cells *xp*_ASAP7*] \
  [get_lib_cells DFFHQx4*] [get_lib_cells ICG*]]

set ::clock_tree_built 1
read_flow_sdc $::env(SDC)

# extraction reorders every wire and drops the router's patches, so each
# wire is kept meanwhile as its net's global wire and put back after; the
# extracted values stay out of the database
proc annotate {} {
  global corners kit_dir out_dir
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
  write_spef $out_dir/eco.spef
  [ord::get_db_block] destroyParasitics [[ord::get_db_block] getNets]
  foreach {net copy ordered} $kept {
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append $copy
    odb::dbWire_destroy $copy
    $net setWireOrdered $ordered
  }
  foreach corner $corners {
    read_spef -corner $corner $out_dir/eco.spef
  }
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
    puts "$label: $key $value"
  }
  return $figures
}

proc cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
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

proc wires {} {
  set wires {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set entries {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      lappend entries [$wire getOpcode $index] [$wire getData $index]
    }
    dict set wires [$net getName] $entries
  }
  return $wires
}

# Drivers of nets that come within a margin of the slew limit after the
# repairs, with the routed wires' load, are sized up in their own family and
# threshold voltage. A pin over the limit is resolved to its net's driver.
# In a trial on route-top-4's routed database with a 12 ps setup margin,
# after the reroute 11 load pins of one request crossbar net (a BUFx8
# driving 70 select and tag gates, 69 fF) were 2 to 10 ps over the limit,
# and none of them had been over it before the reroute. The limit is tightened by the margin on the
# design for the search only; the library's limits, which sign-off reads,
# stay below the value put back after it.
proc size_up_slew_drivers {limit_ps margin} {
  set block [ord::get_db_block]
  set resized {}
  set_max_transition [expr {$limit_ps * (1.0 - $margin / 100.0)}] [current_design]
  for {set round 0} {$round < 4} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set drivers {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $text] {
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
      if {$net eq ""} {
        puts "eco: slew at $pin, a port, left to the port buffers"
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        dict set drivers [file dirname [get_full_name $driver]] $pin
      }
    }
    set changed 0
    dict for {name pin} $drivers {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![regexp {^([A-Z0-9]+)x(\d+)(f?)_ASAP7_75t_(\w+)$} \
                                   [[$inst getMaster] getName] master family drive fast vt]} {
        puts "eco: slew at $pin from $name, no standard cell to size"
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
      if {$best eq {}} {
        puts "eco: slew at $pin from $name, $master the largest of its family"
        continue
      }
      puts "eco: $name $master -> [[lindex $best 1] getName] for slew at $pin"
      $inst swapMaster [lindex $best 1]
      lappend resized $name
      set changed 1
    }
    if {!$changed} {
      break
    }
  }
  set_max_transition 1e6 [current_design]
  return [lsort -unique $resized]
}

# A round repairs on the extracted wires, places the new and resized cells,
# routes every signal net again and extracts. The repairs see a new net only
# by its placement estimate, so a round can leave misses on the rerouted
# wires: in rebuild-3 the top's first round ended at -22.6 ps with the
# flow's margins (-3.8 ps by the SDC alone, a key input behind a new slew
# buffer), with two partition inputs over their 80 ps slew limit. Another round then repairs on the extracted wires, up to
# eco_rounds; a level that is clean after a round stops there.
if {![info exists eco_rounds]} {
  set eco_rounds 2
}
if {![info exists eco_estimate_new_nets]} {
  set eco_estimate_new_nets 1
}
proc eco_clean {figures} {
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

annotate
set routed [figures routed]
set record [open $report_dir/eco_changes.txt w]
set columns [list routed]
set values [dict create]
foreach {key value} $routed {
  dict set values $key [list $value]
}
dict set values router_violations [list -]
dict set values unrouted_nets [list -]
set round 0
while {1} {
  incr round
  # a later round starts from a filled block, whose fillers go first
  remove_fillers
  set cells_before [cells]
  set connections_before [connections]
  set wires_before [wires]

  # slew and load with a margin for the new wires, setup by sizing before
  # buffering, then hold and the level's own steps.
  # With the parasitics read from a SPEF the repairs have no estimator, so a
  # net that they create or change had no wire at all in their eyes
  # (EST-0027, 'using wire load models', and the kit's Liberty has none): in rebuild-3 a new BUFx2 drove the
  # 110 ps slew of the key_valid[7] wire that it had seen as ideal. With the
  # placement source set, the estimator gives each net that a repair creates
  # or changes a Steiner-tree estimate and leaves the others as extracted
  # (it updates only the nets that an edit invalidates); in runs/eco-3.rst
  # the count of unannotated drivers stayed at 449 across 160 new cells.
  # On rebuild-3's routed top one round then ended at +14.6 ps with the
  # flow's margins, against -22.6 ps unestimated (runs/eco-3.rst).
  # The detailed-routing source stops here with RSZ-0074, since the routed
  # database gives the global router no routes to buffer along.
  global_route -start_incremental
  if {$eco_estimate_new_nets} {
    est::set_parasitics_src placement
  }
  report_parasitic_annotation
  repair_design -slew_margin 10 -cap_margin 10 -max_utilization 75
  repair_timing -setup -setup_margin 2 -sequence "sizeup,swap,vt_swap,buffer" \
    -skip_gate_cloning -skip_buffer_removal -max_utilization 75
  set eco_routed 1
  source flow/$block/eco.tcl
  # on route-top-3's ECO, repair_design left a reply crossbar inverter that
  # drives 160 um to a partition pin 9.7 ps over the slew limit, untouched;
  # the setup and hold repairs after it keep no margin of their own
  size_up_slew_drivers 320 10
  global_connect
  report_parasitic_annotation
  figures "round $round estimate"

  # only new and resized cells move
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

  set cells_after [cells]
  set inserted {}
  set resized {}
  set changed {}
  dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name]} {
      lappend inserted $name
      dict set changed $name 1
    } elseif {$cell ne [dict get $cells_before $name]} {
      if {[lindex $cell 0] ne [lindex [dict get $cells_before $name] 0]} {
        lappend resized $name
      }
      dict set changed $name 1
    }
  }
  set removed [lmap name [dict keys $cells_before] {
    if {[dict exists $cells_after $name]} continue
    set name
  }]

  # only the nets whose pins changed or moved lose their wires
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
      dict set rerouted $name pins
    }
  }
  foreach name [dict keys $rerouted] {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $inserted] cells inserted, [llength $resized] resized,\
    [llength $removed] removed, [dict size $rerouted] nets to reroute"

  global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

  # Routed incrementally, route-4's partition kept 133 markers around the
  # clock nets and the resized cells' nets through the router's full schedule,
  # on wires read back from the database. So every signal wire goes and the
  # router routes the whole block again from its guides, as the route stage
  # does: those of the untouched nets are the global route's, those of the
  # changed nets are new.
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $report_dir/eco_antennas.rpt

  set violations [detailed_route_num_drvs]
  if {$violations < 0} {
    flow_fail "no violation count from the router"
  }

  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" &&
        [$net getITermCount] + [$net getBTermCount] > 1} {
      incr unrouted
    }
  }
  puts "eco: violations $violations, unrouted nets $unrouted"

  # every other wire is the router's anew, and is counted as such
  set wires_after [wires]
  set moved 0
  dict for {name wire} $wires_after {
    if {![dict exists $rerouted $name] && (![dict exists $wires_before $name] ||
        $wire ne [dict get $wires_before $name])} {
      incr moved
    }
  }

  # fill as the final stage does
  fill_rows
  check_constrained

  annotate
  set eco [figures eco]
  lappend columns "round $round"
  foreach {key value} $eco {
    dict lappend values $key $value
  }
  dict lappend values router_violations $violations
  dict lappend values unrouted_nets $unrouted

  puts $record "round $round"
  puts $record "\ninserted cells [llength $inserted]"
  foreach name [lsort $inserted] {
    set inst [[ord::get_db_block] findInst $name]
    set net -
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [[$iterm getNet] getName]
      }
    }
    puts $record "$name [[$inst getMaster] getName] $net"
  }
  puts $record "\nresized cells [llength $resized]"
  foreach name [lsort $resized] {
    puts $record "$name [lindex [dict get $cells_before $name] 0] -> [lindex [dict get $cells_after $name] 0]"
  }
  puts $record "\nremoved cells [llength $removed]"
  foreach name [lsort $removed] {
    puts $record "$name [lindex [dict get $cells_before $name] 0]"
  }
  puts $record "\nrerouted nets: all [dict size $wires_after] signal nets from their guides,\
    $moved of them with wiring unlike the database's before the round; nets whose pins changed or moved\
    [dict size $rerouted]:"
  foreach name [lsort [dict keys $rerouted]] {
    puts $record $name
  }
  puts $record ""

  if {$violations > 0 || $unrouted > 0} {
    break
  }
  if {[eco_clean $eco] || $round >= $eco_rounds} {
    break
  }
  puts "eco: round $round left misses, another round"
}
close $record

# the figures of every round ahead of the changes of each
set changes [read [set file [open $report_dir/eco_changes.txt]]]
close $file
set file [open $report_dir/eco_changes.txt w]
puts -nonewline $file [format "%-20s" figure]
foreach column $columns {
  puts -nonewline $file [format " %10s" $column]
}
puts $file ""
dict for {key row} $values {
  puts -nonewline $file [format "%-20s" $key]
  foreach value $row {
    puts -nonewline $file [format " %10s" $value]
  }
  puts $file ""
}
puts $file "\n$changes"
close $file

if {$violations > 0 || $unrouted > 0} {
  flow_fail "$violations router violations and $unrouted unrouted nets after eco round $round"
}

write_db $out_dir/10_eco.odb
