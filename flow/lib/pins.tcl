# expands port names into their bits, lowest bit first
proc port_bits {ports} {
  set block [ord::get_db_block]
  set bits {}
  foreach port $ports {
    set found {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^[string map {[ \\[ ] \\]} $port](\\\[(\[0-9\]+)\\\])?\$" [$bterm getName] -> - bit]} {
        lappend found [list [expr {$bit eq "" ? 0 : $bit}] [$bterm getName]]
      }
    }
    if {$found eq {}} {
      flow_fail "port $port not found"
    }
    foreach bit [lsort -integer -index 0 $found] {
      lappend bits [lindex $bit 1]
    }
  }
  return $bits
}

suppress_message PPL 70

# places the slots evenly on the tracks of one layer along a die edge,
# between two coordinates in um; an empty slot leaves a gap
proc place_edge_pins {edge layer slots from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {north south}} {
    set tracks [$grid getGridX]
    set depth [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
  } else {
    set tracks [$grid getGridY]
    set depth [expr {$edge eq "east" ? [$die xMax] : [$die xMin]}]
  }
  set usable {}
  foreach track $tracks {
    if {$track >= $from * $dbu && $track <= $to * $dbu} {
      lappend usable $track
    }
  }
  if {[llength $usable] < [llength $slots]} {
    flow_fail "$edge edge: [llength $slots] slots on [llength $usable] $layer tracks"
  }
  set step [expr {([llength $usable] - 1) / double(max([llength $slots] - 1, 1))}]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  set size [list $width [expr {8 * $width}]]
  if {$edge in {east west}} {
    set size [lreverse $size]
  }
  set index 0
  foreach name $slots {
    set track [lindex $usable [expr {int(round($index * $step))}]]
    incr index
    if {$name eq ""} {
      continue
    }
    if {$edge in {north south}} {
      set location [list [expr {$track / double($dbu)}] [expr {$depth / double($dbu)}]]
    } else {
      set location [list [expr {$depth / double($dbu)}] [expr {$track / double($dbu)}]]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}
