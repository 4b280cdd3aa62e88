set design [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : ""}]
set db_file [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : ""}]
set out_file [expr {[info exists ::env(OUT)] ? $::env(OUT) : ""}]
if {$out_file ne ""} {
  file delete $out_file
}

proc fail {message} {
  global design
  puts "integration-figures: $design ERROR $message"
  exit 1
}

set figures {}
proc figure {key args} {
  global figures
  set line [join [concat [list $key] $args] " "]
  lappend figures $line
  puts $line
}

proc section {title} {
  global figures
  lappend figures "" "# $title"
  puts "# $title"
}

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# most common step
proc common_step {values} {
  set values [lsort -integer -unique $values]
  set steps {}
  foreach low [lrange $values 0 end-1] high [lrange $values 1 end] {
    dict incr steps [expr {$high - $low}]
  }
  set best ""
  dict for {step count} $steps {
    if {$best eq "" || $count > [dict get $steps $best] || ($count == [dict get $steps $best] && $step < $best)} {
      set best $step
    }
  }
  return $best
}

proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc width_list {widths} {
  if {[dict size $widths] == 1} {
    return "[um [lindex $widths 0]] um"
  }
  set text {}
  foreach {width count} [lsort -stride 2 -integer -decreasing -index 0 $widths] {
    lappend text "[um $width] um ($count)"
  }
  return [join $text ", "]
}

# load
set hard_masters {springbok_denc denc_shard denc_shard fakeram_256x64}
if {![dict exists $hard_masters $design]} {
  fail "BLOCK must be one of [dict keys $hard_masters]"
}
if {![file isfile $db_file]} {
  fail "no database at $db_file"
}
if {[catch {read_db $db_file} message]} {
  fail "cannot read $db_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  fail "$db_file holds no block"
}
if {[$block getName] ne $design} {
  fail "$db_file holds [$block getName], not $design"
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}

figure level $design
figure database [file normalize $db_file]

section "outline and grid"
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$die dx] <= 0 || [$die dy] <= 0} {
  fail "no die area"
}
if {[$core dx] <= 0 || [$core dy] <= 0} {
  fail "no core area"
}
set die_width [$die dx]
set die_height [$die dy]
figure outline.width [um $die_width] um
figure outline.height [um $die_height] um
figure outline.area [format %.1f [expr {double($die_width) * $die_height / $dbu / $dbu}]] um2
figure outline.aspect [format %.2f [expr {double($die_width) / $die_height}]]:1
figure core.margin.west [um [expr {[$core xMin] - [$die xMin]}]] um
figure core.margin.east [um [expr {[$die xMax] - [$core xMax]}]] um
figure core.margin.south [um [expr {[$core yMin] - [$die yMin]}]] um
figure core.margin.north [um [expr {[$die yMax] - [$core yMax]}]] um

# nearest cell to each edge, fillers included
set nearest {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach side {west east south north} \
          distance [list [expr {[$box xMin] - [$die xMin]}] [expr {[$die xMax] - [$box xMax]}] \
                         [expr {[$box yMin] - [$die yMin]}] [expr {[$die yMax] - [$box yMax]}]] {
    if {![dict exists $nearest $side] || $distance < [dict get $nearest $side]} {
      dict set nearest $side $distance
    }
  }
}
if {$nearest eq {}} {
  fail "no placed instance"
}
foreach side {west east south north} {
  figure cells.nearest.$side [um [dict get $nearest $side]] um
}

set rows [$block getRows]
if {$rows eq {}} {
  fail "no rows"
}
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_x [lindex [[lindex $rows 0] getOrigin] 0]
set row_y [lindex [[lindex $rows 0] getOrigin] 1]
set row_lines {}
foreach row $rows {
  dict incr row_lines [lindex [$row getOrigin] 1]
}
figure site.name [$site getName]
figure site.width [um $site_width] um
figure row.height [um $row_height] um
foreach key {grid.sites_across grid.rows_up} length [list $die_width $die_height] pitch [list $site_width $row_height] {
  if {$length % $pitch == 0} {
    figure $key [expr {$length / $pitch}]
  } else {
    figure $key [format %.3f [expr {double($length) / $pitch}]] (not a whole number)
  }
}
figure rows.in_core [dict size $row_lines]
figure rows.segments [llength $rows]

section "routing layers"
# signal layers and wire length
set signal_layers {}
set signal_length {}
set routed 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  $decoder begin $wire
  set previous {}
  while {1} {
    set step [$decoder next]
    if {$step == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$step in [list $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM $odb::dbWireDecoder_RULE]} {
      continue
    }
    set layer [[$decoder getLayer] getName]
    dict incr signal_layers $layer
    if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set previous {}
    } elseif {$step in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne {}} {
        dict incr signal_length $layer [expr {abs([lindex $point 0] - [lindex $previous 0]) +
                                              abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
}
if {$routed == 0} {
  fail "no routed signal net"
}
figure signal.routed_nets $routed
figure signal.layers {*}[lmap layer $routing_layers {expr {[dict exists $signal_layers $layer] ? $layer : [continue]}}]
foreach layer $routing_layers {
  if {[dict exists $signal_length $layer]} {
    figure signal.length.$layer [format %.1f [expr {[dict get $signal_length $layer] / double($dbu)}]] um
  }
}

# supply stripes and rails, fill left out
set stripes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set shape [$box getWireShapeType]
      if {$shape ni {STRIPE FOLLOWPIN}} {
        continue
      }
      if {[$box getDX] >= [$box getDY]} {
        set direction horizontal
        set width [$box getDY]
        set position [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        set direction vertical
        set width [$box getDX]
        set position [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      dict lappend stripes "[[$box getTechLayer] getName] [$net getName] [string tolower $shape] $direction" \
        [list $width $position]
    }
  }
}
if {$stripes eq {}} {
  fail "no supply stripes or rails"
}
set power_layers {}
foreach layer $routing_layers {
  foreach key [lsort [dict keys $stripes "$layer *"]] {
    lassign $key - net shape direction
    set items [dict get $stripes $key]
    set widths {}
    foreach item $items {
      dict incr widths [lindex $item 0]
    }
    set pitch [common_step [lmap item $items {lindex $item 1}]]
    if {$pitch eq ""} {
      set pitch "none (one position)"
    } else {
      set pitch "[um $pitch] um"
    }
    figure power.$layer.$net $shape $direction width [width_list $widths] count [llength $items] pitch $pitch
    if {$layer ni $power_layers} {
      lappend power_layers $layer
    }
  }
}
figure power.layers {*}$power_layers

section "signal pins (centres in um, R0, from the lower-left corner)"
set pins {}
set sizes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {$bpins eq {} || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    fail "pin $name is not placed"
  }
  set boxes [[lindex $bpins 0] getBoxes]
  if {$boxes eq {}} {
    fail "pin $name has no shape"
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    set edge inside
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
  if {$edge in {west east}} {
    set position $y
    dict incr sizes "[um [$box getDY]] x [um [$box getDX]]"
  } else {
    set position $x
    dict incr sizes "[um [$box getDX]] x [um [$box getDY]]"
  }

  # centre on a track across the edge
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set on_track 0
  if {$grid ne "NULL"} {
    if {$edge in {west east}} {
      set count [$grid getNumGridPatternsY]
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set count [$grid getNumGridPatternsX]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    for {set index 0} {$index < $count} {incr index} {
      if {$edge in {west east}} {
        lassign [$grid getGridPatternY $index] origin lines step
      } else {
        lassign [$grid getGridPatternX $index] origin lines step
      }
      if {$centre >= $origin && ($centre - $origin) % $step == 0 && ($centre - $origin) / $step < $lines} {
        set on_track 1
      }
    }
  }
  lappend pins [list $name $edge $layer $x $y $position $on_track]
}
if {$pins eq {}} {
  fail "no signal pins"
}
set edge_rank {west 0 east 1 north 2 south 3 inside 4}
set pins [lsort -command {apply {{a b} {
  global edge_rank
  set order [expr {[dict get $edge_rank [lindex $a 1]] - [dict get $edge_rank [lindex $b 1]]}]
  if {$order == 0} {
    set order [expr {[lindex $a 5] < [lindex $b 5] ? -1 : [lindex $a 5] > [lindex $b 5]}]
  }
  return $order
}}} $pins]
foreach pin $pins {
  lassign $pin name edge layer x y
  figure pin.$name $edge $layer [format %.3f [expr {$x / $dbu}]] [format %.3f [expr {$y / $dbu}]]
}

figure pins.count [llength $pins]
foreach edge {west east north south inside} {
  set on_edge [lsearch -all -inline -index 1 -exact $pins $edge]
  if {$on_edge eq {}} {
    continue
  }
  set positions [lmap pin $on_edge {lindex $pin 5}]
  set axis [expr {$edge in {west east} ? "y" : "x"}]
  figure pins.$edge.count [llength $on_edge]
  figure pins.$edge.layers {*}[lsort -unique [lmap pin $on_edge {lindex $pin 2}]]
  figure pins.$edge.span $axis [format %.3f [expr {[tcl::mathfunc::min {*}$positions] / $dbu}]] \
    [format %.3f [expr {[tcl::mathfunc::max {*}$positions] / $dbu}]] um
}
# along by across the edge
dict for {size count} $sizes {
  figure pins.size $size um ($count pins)
}
figure pins.on_track [tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 6}]] of [llength $pins]

# groups and lane windows
proc pin_span {pins pattern} {
  global dbu
  set positions {}
  foreach pin $pins {
    if {[regexp $pattern [lindex $pin 0]]} {
      lappend positions [lindex $pin 5]
    }
  }
  if {$positions eq {}} {
    fail "no pin matches $pattern"
  }
  return "[format %.3f [expr {[tcl::mathfunc::min {*}$positions] / $dbu}]]\
    [format %.3f [expr {[tcl::mathfunc::max {*}$positions] / $dbu}]]"
}

proc bit_of {name} {
  if {![regexp {\[([0-9]+)\]$} $name -> bit]} {
    return 0
  }
  return $bit
}

if {$design eq "springbok_denc"} {
  figure pins.group.keys y [pin_span $pins {^key_}] um
  figure pins.group.codes y [pin_span $pins {^code_}] um
  figure pins.group.apb x [pin_span $pins {^(psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr)}] um
  figure pins.group.test x [pin_span $pins {^(scan_en|test_mode|scan_in|scan_out)}] um
  figure pins.group.clocks x [pin_span $pins {^(clk|rst_n|pclk|presetn)$}] um

  set lanes [llength [lsearch -all -index 0 -regexp $pins {^key_valid\[}]]
  set key_width [expr {[llength [lsearch -all -index 0 -regexp $pins {^key_data\[}]] / max($lanes, 1)}]
  set code_width [expr {[llength [lsearch -all -index 0 -regexp $pins {^code_value\[}]] / max($lanes, 1)}]
  if {$lanes == 0 || $key_width == 0 || $code_width == 0} {
    fail "no key or code lanes among the pins"
  }
  for {set lane 0} {$lane < $lanes} {incr lane} {
    foreach group {keys codes} lane_ports {{key_valid key_ready} {code_valid code_first code_overflow}} \
            bus {key_data code_value} bus_width [list $key_width $code_width] {
      set lane_pins {}
      foreach pin $pins {
        lassign $pin name
        regexp {^([a-z_]+)} $name -> port
        set bit [bit_of $name]
        if {($port in $lane_ports && $bit == $lane) || ($port eq $bus && $bit / $bus_width == $lane)} {
          lappend lane_pins $pin
        }
      }
      figure lane.$lane.$group y [pin_span $lane_pins .] um
    }
  }
}

section "supply pins"
# pin layer from the grid script
set pdn_script flow/$design/pdn.tcl
if {[catch {open $pdn_script} channel]} {
  fail "cannot read $pdn_script"
}
set pdn_text [read $channel]
close $channel
if {![regexp -line {^\s*define_pdn_grid\s.*-pins\s+\{?\s*(\S+?)\}?\s*$} $pdn_text -> pin_layer]} {
  fail "no supply pin layer in $pdn_script"
}
figure supply.pin_layer $pin_layer

# A shape is taken as a strap when it runs over half the outline, and as a
# piece otherwise.
set straps {}
set all_straps {}
set supplies 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supplies
  set net [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  foreach shape [lsort -integer -index 1 [lsort -integer -index 3 $shapes]] {
    lassign $shape layer x0 x1 y0 y1
    set vertical [expr {$y1 - $y0 > $x1 - $x0}]
    set kind [expr {($vertical ? $y1 - $y0 : $x1 - $x0) > ($vertical ? $die_height : $die_width) / 2 ? "strap" : "piece"}]
    figure supply.$net $layer $kind x [um [expr {$x0 - [$die xMin]}]] [um [expr {$x1 - [$die xMin]}]] \
      y [um [expr {$y0 - [$die yMin]}]] [um [expr {$y1 - [$die yMin]}]]
    if {$layer eq $pin_layer && $kind eq "strap"} {
      dict lappend straps $net [list $vertical {*}[lrange $shape 1 end]]
      lappend all_straps [list $vertical {*}[lrange $shape 1 end]]
    }
  }
}
if {$supplies == 0} {
  fail "no supply pins"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} && ![dict exists $straps [$bterm getName]]} {
    fail "no $pin_layer straps on [$bterm getName]"
  }
}
if {[llength [lsort -unique [lmap strap $all_straps {lindex $strap 0}]]] != 1} {
  fail "$pin_layer straps run both ways"
}
set vertical [lindex $all_straps 0 0]

dict for {net items} $straps {
  if {$vertical} {
    set starts [lmap item $items {expr {[lindex $item 1] - [$die xMin]}}]
    set widths [lmap item $items {expr {[lindex $item 2] - [lindex $item 1]}}]
    set from [tcl::mathfunc::min {*}[lmap item $items {expr {[lindex $item 3] - [$die yMin]}}]]
    set to [tcl::mathfunc::max {*}[lmap item $items {expr {[lindex $item 4] - [$die yMin]}}]]
  } else {
    set starts [lmap item $items {expr {[lindex $item 3] - [$die yMin]}}]
    set widths [lmap item $items {expr {[lindex $item 4] - [lindex $item 3]}}]
    set from [tcl::mathfunc::min {*}[lmap item $items {expr {[lindex $item 1] - [$die xMin]}}]]
    set to [tcl::mathfunc::max {*}[lmap item $items {expr {[lindex $item 2] - [$die xMin]}}]]
  }
  set width_counts {}
  foreach width $widths {
    dict incr width_counts $width
  }
  set pitch [common_step $starts]
  set starts [lsort -integer $starts]
  set regular [expr {$pitch ne "" && ([lindex $starts end] - [lindex $starts 0]) == $pitch * ([llength $starts] - 1)}]
  figure supply.$net.straps [llength $items] [expr {$vertical ? "vertical" : "horizontal"}] $pin_layer
  figure supply.$net.width [width_list $width_counts]
  figure supply.$net.first [expr {$vertical ? "x" : "y"}] [um [lindex $starts 0]] um (lower edge)
  figure supply.$net.pitch [expr {$pitch eq "" ? "none (one strap)" : "[um $pitch] um"}]
  figure supply.$net.regular [expr {$regular ? "yes" : "no"}]
  figure supply.$net.extent [expr {$vertical ? "y" : "x"}] [um $from] [um $to] um
}
foreach strap $all_straps {
  lassign $strap - x0 x1 y0 y1
  if {$vertical} {
    lappend low_insets [expr {$y0 - [$die yMin]}]
    lappend high_insets [expr {[$die yMax] - $y1}]
  } else {
    lappend low_insets [expr {$x0 - [$die xMin]}]
    lappend high_insets [expr {[$die xMax] - $x1}]
  }
}
foreach side [expr {$vertical ? {south north} : {west east}}] insets [list $low_insets $high_insets] {
  figure supply.inset.$side [um [tcl::mathfunc::min {*}$insets]] to [um [tcl::mathfunc::max {*}$insets]] um
}

section "placement"
set hard {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend hard $inst
  }
}
set hard [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $hard]
set expected [dict get $hard_masters $design]
if {[lsearch -exact [lmap inst $hard {[$inst getMaster] getName}] $expected] < 0} {
  fail "no $expected instance"
}
set hard_kind [expr {$design eq "springbok_denc" ? "partition" : "macro"}]
foreach inst $hard {
  set box [$inst getBBox]
  figure $hard_kind.[$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    origin [um [expr {[$box xMin] - [$die xMin]}]] [um [expr {[$box yMin] - [$die yMin]}]] \
    size [um [$box getDX]] [um [$box getDY]] [string tolower [$inst getPlacementStatus]]
}
figure $hard_kind.count [llength $hard]

if {$design eq "springbok_denc"} {
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set below {}
  set above {}
  foreach inst $hard {
    set box [$inst getBBox]
    if {[$box yMax] <= $middle} {
      lappend below [$box yMax]
    } elseif {[$box yMin] >= $middle} {
      lappend above [$box yMin]
    }
  }
  if {$below eq {} || $above eq {}} {
    fail "partitions do not stand on both sides of the middle"
  }
  set spine_low [tcl::mathfunc::max {*}$below]
  set spine_high [tcl::mathfunc::min {*}$above]
  figure spine y [um [expr {$spine_low - [$die yMin]}]] [um [expr {$spine_high - [$die yMin]}]] um \
    height [um [expr {$spine_high - $spine_low}]] um
  foreach group {keys codes} {
    set span [pin_span $pins [expr {$group eq "keys" ? "^key_" : "^code_"}]]
    figure pins.group.$group.in_spine [expr {[lindex $span 0] * $dbu >= $spine_low - [$die yMin] &&
                                             [lindex $span 1] * $dbu <= $spine_high - [$die yMin] ? "yes" : "no"}]
  }

  # Origins for placing the block in a chip whose rows and tracks follow the
  # kit's pattern from the chip's origin, as the block's own do. Under MX a
  # pin at y lands at origin + height - y.
  set m4 [$block findTrackGrid [$tech findLayer M4]]
  set m5 [$block findTrackGrid [$tech findLayer M5]]
  if {$m4 eq "NULL" || $m5 eq "NULL"} {
    fail "no M4 or M5 tracks"
  }
  lassign [$m4 getGridPatternY 0] m4_origin - m4_step
  lassign [$m5 getGridPatternX 0] m5_origin - m5_step
  figure tracks.M4 y [um $m4_origin] step [um $m4_step] um
  figure tracks.M5 x [um $m5_origin] step [um $m5_step] um
  set x_step [expr {$site_width * $m5_step / [gcd $site_width $m5_step]}]
  set y_step [expr {$row_height * $m4_step / [gcd $row_height $m4_step]}]
  foreach orient {R0 MX} {
    set x_origin ""
    for {set x 0} {$x < $x_step} {incr x} {
      if {($x + $row_x) % $site_width == 0 && $x % $m5_step == 0} {
        set x_origin $x
        break
      }
    }
    set y_origin ""
    for {set y 0} {$y < $y_step} {incr y} {
      if {$orient eq "R0"} {
        set on_rows [expr {($y + $row_y) % $row_height == 0}]
        set on_tracks [expr {$y % $m4_step == 0}]
      } else {
        set on_rows [expr {($y + $die_height - $row_y) % $row_height == 0}]
        set on_tracks [expr {($y + $die_height - 2 * $m4_origin) % $m4_step == 0}]
      }
      if {$on_rows && $on_tracks} {
        set y_origin $y
        break
      }
    }
    if {$x_origin eq "" || $y_origin eq ""} {
      figure origin.$orient none on the row and track grid
    } else {
      figure origin.$orient x [um $x_origin] step [um $x_step] y [um $y_origin] step [um $y_step] um
    }
  }

  # MY and R180 take a vertical strap centred at c to width - c
  if {$vertical} {
    set spacing [common_step [lmap strap $all_straps {lindex $strap 1}]]
    set first [lindex [lsort -integer -index 1 $all_straps] 0]
    set offset [expr {((([lindex $first 1] + [lindex $first 2] - 2 * [$die xMin])) - $die_width) % $spacing}]
    figure supply.strap_spacing [um $spacing] um
    figure supply.mirror_offset [um $offset] um modulo [um $spacing]
    figure supply.mirror_offset_on_origin_grid [expr {$offset % [gcd $x_step $spacing] == 0 ? "yes" : "no"}]
  }
}

section "keep-outs"
figure keepout.placement_blockages [llength [$block getBlockages]]
figure keepout.routing_obstructions [llength [$block getObstructions]]
figure keepout.halos [llength [lsearch -all -not -exact [lmap inst $hard {$inst getHalo}] NULL]]

# nearest row beside each hard instance
set clearances {}
foreach inst $hard {
  set box [$inst getBBox]
  set gaps {}
  foreach row $rows {
    set row_box [$row getBBox]
    set beside [expr {[$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]}]
    set over [expr {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin]}]
    if {$beside && $over} {
      fail "row [$row getName] overlaps [$inst getName]"
    }
    if {$beside && [$row_box xMax] <= [$box xMin]} {
      lappend gaps west [expr {[$box xMin] - [$row_box xMax]}]
    } elseif {$beside} {
      lappend gaps east [expr {[$row_box xMin] - [$box xMax]}]
    } elseif {$over && [$row_box yMax] <= [$box yMin]} {
      lappend gaps south [expr {[$box yMin] - [$row_box yMax]}]
    } elseif {$over} {
      lappend gaps north [expr {[$row_box yMin] - [$box yMax]}]
    }
  }
  set values {}
  foreach side {west east south north} {
    set distances {}
    foreach {gap_side distance} $gaps {
      if {$gap_side eq $side} {
        lappend distances $distance
      }
    }
    if {$distances eq {}} {
      lappend values $side "no row"
    } else {
      set distance [tcl::mathfunc::min {*}$distances]
      lappend values $side [um $distance]
      lappend clearances $distance
    }
  }
  figure keepout.rows.[$inst getName] {*}$values
}
if {$clearances ne {}} {
  figure keepout.rows.nearest [um [tcl::mathfunc::min {*}$clearances]] um
  figure keepout.rows.farthest [um [tcl::mathfunc::max {*}$clearances]] um
}

section "scan chains"
# each chain followed from scan_in[k], SI to QN, through buffers and
# inverters, and through a partition from its scan_in pin to its scan_out pin
proc scan_loads {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[regexp {^scan_in\[([0-9]+)\]$} $pin -> chain]} {
        lappend found [list block $inst $chain]
      }
    } elseif {[string match SDF* [$master getName]]} {
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      }
    } elseif {$depth > 0 && $pin eq "A" && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return unclocked
}

proc trace_chain {chip chain} {
  set port [$chip findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "[$chip getName] chain $chain: no net on scan_in\[$chain\]"
  }
  set net [$port getNet]
  set seen {}
  set clocks {}
  set through {}
  while {1} {
    set loads [scan_loads $net 16]
    if {[llength $loads] != 1} {
      fail "[$chip getName] chain $chain: [llength $loads] scan loads on net [$net getName] after [dict size $seen] flops"
    }
    lassign [lindex $loads 0] kind item bit
    switch $kind {
      port {
        if {$item ne "scan_out\[$chain\]"} {
          fail "[$chip getName] chain $chain ends on $item"
        }
        return [list [dict size $seen] [lsort -unique $clocks] $through]
      }
      flop {
        if {[dict exists $seen [$item getName]]} {
          fail "[$chip getName] chain $chain: loop at [$item getName]"
        }
        dict set seen [$item getName] 1
        lappend clocks [clock_root [$item findITerm CLK]]
        set net [[$item findITerm QN] getNet]
      }
      block {
        lappend through [list [$item getName] $bit]
        set exit [$item findITerm "scan_out\[$bit\]"]
        if {$exit eq "NULL" || [$exit getNet] eq "NULL"} {
          fail "[$chip getName] chain $chain: nothing on [$item getName]/scan_out\[$bit\]"
        }
        set net [$exit getNet]
      }
    }
    if {$net eq "NULL"} {
      fail "[$chip getName] chain $chain: open after [dict size $seen] flops"
    }
  }
}

proc scan_chains {chip} {
  set chains {}
  foreach bterm [$chip getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
      lappend chains $chain
    }
  }
  if {$chains eq {}} {
    fail "[$chip getName] has no scan_in port"
  }
  return [lsort -integer $chains]
}

proc scan_flops {chip} {
  set count 0
  foreach inst [$chip getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# partition chains
set partition_chains {}
set partition_flops 0
if {$design eq "springbok_denc"} {
  if {![info exists ::env(SHARD_DIR)]} {
    fail "SHARD_DIR is not set"
  }
  set shard_file $::env(SHARD_DIR)/final.odb
  if {![file isfile $shard_file]} {
    fail "no partition database at $shard_file"
  }
  set shard_db [odb::dbDatabase_create]
  if {[catch {odb::read_db $shard_db $shard_file} message]} {
    fail "cannot read $shard_file: $message"
  }
  set shard [[$shard_db getChip] getBlock]
  set shard_master [[ord::get_db] findMaster [$shard getName]]
  if {$shard_master eq "NULL"} {
    fail "$shard_file holds [$shard getName], which is not placed here"
  }
  if {[$shard_master getWidth] != [[$shard getDieArea] dx] || [$shard_master getHeight] != [[$shard getDieArea] dy]} {
    fail "$shard_file is [um [[$shard getDieArea] dx]] x [um [[$shard getDieArea] dy]] um, placed as\
      [um [$shard_master getWidth]] x [um [$shard_master getHeight]] um"
  }
  figure scan.partition_database [file normalize $shard_file]
  foreach chain [scan_chains $shard] {
    dict set partition_chains $chain [lindex [trace_chain $shard $chain] 0]
  }
  set partition_flops [scan_flops $shard]
}

set own_flops [scan_flops $block]
set chained 0
foreach chain [scan_chains $block] {
  lassign [trace_chain $block $chain] flops clocks through
  incr chained $flops
  set length $flops
  set then {}
  foreach step $through {
    lassign $step inst bit
    if {![dict exists $partition_chains $bit]} {
      fail "chain $chain enters $inst on scan_in\[$bit\], which the partition database does not hold"
    }
    incr length [dict get $partition_chains $bit]
    lappend then "$inst.$bit"
  }
  if {$through eq {}} {
    figure scan.chain.$chain length $length clock [join $clocks ,]
  } else {
    figure scan.chain.$chain length $length clock [join $clocks ,] own $flops then [join $then ,]
  }
}
figure scan.flops $own_flops
figure scan.flops_on_chains $chained
if {$design eq "springbok_denc"} {
  set partitions [llength [lsearch -all -exact [lmap inst $hard {[$inst getMaster] getName}] [$shard getName]]]
  figure scan.flops.partition $partition_flops
  figure scan.flops.block [expr {$own_flops + $partitions * $partition_flops}]
}

section "registers by clock port"
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    dict incr registers [clock_root [$inst findITerm CLK]]
  }
}
foreach clock [lsort [dict keys $registers]] {
  figure registers.$clock [dict get $registers $clock]
}

# written only when complete
if {$out_file ne ""} {
  file mkdir [file dirname $out_file]
  set channel [open $out_file.tmp w]
  puts $channel [join $figures \n]
  close $channel
  file rename -force $out_file.tmp $out_file
  puts "integration-figures: $design, [llength [lsearch -all -regexp $figures {^[a-z]}]] figures in $out_file"
}
