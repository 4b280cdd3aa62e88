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
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
figures start

# start state, fill excluded
remove_fillers
set block [ord::get_db_block]
set db [ord::get_db]
write_state $report_dir/eco1_start.txt
set cells_before [cells]
set connections_before [connections]

est::set_parasitics_src placement

# registers of the release netlist, matched to the RTL by simulation
set registers [dict create]
set file [open $::env(REGISTERS)]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line \t] register name inverted
  set inst [$block findInst [odb_name $name]]
  if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
    flow_fail "register $register: no scan flop $name"
  }
  dict set registers $register $inst
}
close $file

proc register_net {register pin} {
  global registers
  if {![dict exists $registers $register]} {
    flow_fail "register $register not matched"
  }
  set net [[[dict get $registers $register] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    flow_fail "register $register has no net on $pin"
  }
  return $net
}

# the crossbar's synchronous reset, as its module port named it
set reset_net [$block findNet [odb_name {g_lane[0].u_egress.rst_n}]]
if {$reset_net eq "NULL"} {
  flow_fail "no reset net of the request crossbar"
}

# patch ports on the nets of the existing flops, by bit
proc port_register {port} {
  if {![regexp {^(\w+)\[(\d+)\]$} $port -> name bit]} {
    return {}
  }
  set major [expr {$bit / 8}]
  set minor [expr {$bit % 8}]
  switch -glob $name {
    target_* {return [list "target\[$major\]\[$minor\]" $name]}
    grant_d {return [list "grant_q\[$major\]\[$minor\]" $name]}
    waiting_* {return [list "g_shard\[$major\].waiting\[$minor\]" $name]}
    granted_once_* {return [list "g_shard\[$major\].granted_once\[$minor\]" $name]}
    stage_pmt_* {return [list "stage_pmt\[[expr {$bit / 4}]\]\[[expr {$bit % 4}]\]" $name]}
    held_shard_* {return [list "held_shard\[[expr {$bit / 3}]\]\[[expr {$bit % 3}]\]" $name]}
    held_valid_* {return [list "held_valid\[$bit\]" $name]}
  }
  return {}
}

# read the patch netlist: ports and cells with their pin nets, one
# statement a line as yosys writes them
set patch_inputs {}
set patch_outputs {}
set patch_cells {}
set cell {}
set file [open $::env(PATCH)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(input|output)\s+\\?(\S+)\s*;} $line -> direction port]} {
    lappend patch_${direction}s $port
  } elseif {[regexp {^\s+(\w+_ASAP7_75t_[A-Z]+)\s+\\?(\S+)\s+\($} $line -> master name]} {
    set cell [list $master $name {}]
  } elseif {$cell ne {} && [regexp {^\s+\.(\w+)\(\\?([^\s)]+)\s*\),?$} $line -> pin net]} {
    lset cell 2 [concat [lindex $cell 2] [list $pin $net]]
  } elseif {$cell ne {} && [regexp {^\s+\);$} $line]} {
    lappend patch_cells $cell
    set cell {}
  }
}
close $file
puts "eco1: patch of [llength $patch_cells] cells, [llength $patch_inputs] inputs, [llength $patch_outputs] outputs"

# A D net can lie behind the release's hold buffers, which are sized for
# one load, so each input is taken from the net ahead of its buffers and
# inverter pairs. A single inverter stays, since it changes the polarity.
proc buffering_cell {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master] || [string match HB* $master]} {
    return buffer
  } elseif {[string match INV* $master]} {
    return inverter
  }
  return ""
}

proc driving_net {net} {
  while {[$net getBTermCount] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set kind [buffering_cell $inst]
    if {$kind eq ""} {
      break
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} {
      break
    }
    if {$kind eq "inverter"} {
      set first [$input getFirstOutput]
      if {[$input getBTermCount] > 0 || $first eq "NULL" ||
          [buffering_cell [$first getInst]] ne "inverter"} {
        break
      }
      set input [[[$first getInst] findITerm A] getNet]
      if {$input eq "NULL"} {
        break
      }
    }
    set net $input
  }
  return $net
}

# inputs read existing nets, outputs become the changed flops' new D nets
set nets [dict create]
set moved_taps 0
set new_d_pins {}
foreach port $patch_inputs {
  if {$port eq "clk"} {
    continue
  } elseif {$port eq "rst_n"} {
    dict set nets $port $reset_net
    continue
  }
  lassign [port_register $port] register name
  if {$register eq ""} {
    flow_fail "patch input $port on no register"
  }
  set net [register_net $register [expr {[string match *_qn $name] ? "QN" : "D"}]]
  set source [driving_net $net]
  if {$source ne $net} {
    incr moved_taps
  }
  dict set nets $port $source
}
puts "eco1: $moved_taps inputs taken ahead of buffers or inverter pairs"
foreach port $patch_outputs {
  lassign [port_register $port] register name
  if {$register eq ""} {
    flow_fail "patch output $port on no register"
  }
  set net [odb::dbNet_create $block [odb_name "u_request_xbar/eco1.$port"]]
  dict set nets $port $net
  lappend new_d_pins [[dict get $registers $register] findITerm D] $net
}

# new cells; flops on the top's scan flop, named after their registers
set scan_enable [$block findNet scan_en]
set added {}
set new_flops {}
set count 0
foreach cell $patch_cells {
  lassign $cell master name connections
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    set master SDFHx${drive}_ASAP7_75t_$vt
    regsub {\$.*$} $name {} name
    set inst_name [odb_name "u_request_xbar/$name"]
  } else {
    set inst_name "u_request_xbar/eco1_cell_[incr count]"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
  if {$inst eq "NULL"} {
    flow_fail "cannot create $inst_name of $master"
  }
  dict for {pin net_name} $connections {
    if {$pin eq "CLK"} {
      continue
    }
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [odb::dbNet_create $block "u_request_xbar/eco1_net_[dict size $nets]"]
    }
    [$inst findITerm $pin] connect [dict get $nets $net_name]
  }
  if {[string match SDFH* $master]} {
    lappend new_flops $inst
  }
  lappend added $inst
}
set old_d_nets {}
foreach {iterm net} $new_d_pins {
  lappend old_d_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $net
}

# buffers and inverters left without a load go, and those ahead of them in
# turn; hold repair puts back what the changed flops need
set removed 0
while {$old_d_nets ne {}} {
  set old_d_nets [lassign $old_d_nets name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getBTermCount] > 0} {
    continue
  }
  set driver {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq {} || [buffering_cell [$driver getInst]] eq ""} {
    continue
  }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend old_d_nets [$input getName]
  }
}

# The tapped nets keep extracted values that know none of the new loads, and
# the repairs trusted them (a partition output with 22 loads was left
# unbuffered at 244 ps of slew). Each moves to a new net, which the
# estimator then takes as unrouted.
set tapped {}
foreach port $patch_inputs {
  if {[dict exists $nets $port]} {
    lappend tapped [[dict get $nets $port] getName]
  }
}
set count 0
foreach name [lsort -unique $tapped] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getBTermCount] > 0} {
    continue
  }
  set fresh [odb::dbNet_create $block "u_request_xbar/eco1_tap_[incr count]"]
  $fresh setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $fresh
  }
  odb::dbNet_destroy $net
}
global_connect
puts "eco1: $count tapped nets moved to new nets"
puts "eco1: [llength $added] cells added, [llength $new_flops] of them flops,\
  [expr {[llength $new_d_pins] / 2}] D pins moved to new nets, $removed unloaded buffers removed"

# each new cell starts at the centre of the cells that it connects to, the
# new flops and the cells that only reach them after the others; nets of
# high fanout count only for cells that have no other
set placed [dict create]
set is_added [dict create]
foreach inst $added {
  dict set is_added $inst 1
}
foreach fanout {24 100000} {
  for {set pass 0} {$pass < 12 && [dict size $placed] < [llength $added]} {incr pass} {
    set found {}
    foreach inst $added {
      if {[dict exists $placed $inst]} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || $net eq $scan_enable || [$net getITermCount] > $fanout} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {[dict exists $placed $neighbour]} {
            lassign [dict get $placed $neighbour] x y
          } elseif {![dict exists $is_added $neighbour] && ![[$neighbour getMaster] isBlock]} {
            lassign [$neighbour getLocation] x y
          } else {
            continue
          }
          lappend xs $x
          lappend ys $y
        }
      }
      if {$xs ne {}} {
        lappend found $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      }
    }
    foreach {inst location} $found {
      dict set placed $inst $location
    }
  }
}
if {[dict size $placed] < [llength $added]} {
  flow_fail "[expr {[llength $added] - [dict size $placed]}] new cells reach no placed cell"
}
dict for {inst location} $placed {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# Placed at those centres alone, the new cells filled one stretch of the
# spine (runs/eco1-1.rst), so the global placer spreads them from there with
# every start cell locked. Routability mode was left off because its
# inflation rounds, judged on the whole block's congestion, took 10 minutes
# without an end.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_added $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_placement -skip_initial_place -density 0.5 -pad_left 2 -pad_right 2
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# clock from the nearest ungated leaf of the clk tree. The release's leaves
# drive at most 12 registers, and a leaf takes up to 20 so that the new
# flops stay near their leaves instead of spilling to distant ones.
proc ungated_leaf {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set inst [$driver getInst]
  }
  return 0
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]] || ![ungated_leaf $inst]} {
    continue
  }
  set sinks [llength [[[$inst findITerm Y] getNet] getITerms]]
  incr sinks -1
  lappend leaves $inst $sinks
}
if {$leaves eq {}} {
  flow_fail "no ungated leaf buffer of clk"
}
set load [dict create {*}$leaves]
set leaf_limit 20

proc attach_clock {flop} {
  global load leaf_limit
  lassign [$flop getLocation] x y
  set best {}
  dict for {leaf sinks} $load {
    if {$sinks >= $leaf_limit} {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    flow_fail "no leaf buffer has room for [$flop getName]"
  }
  [$flop findITerm CLK] connect [[$best findITerm Y] getNet]
  dict incr load $best
  return [expr {$best_distance / 1000.0}]
}

place_new_cells $cells_before
set moved [lmap inst $locked {
  expr {[lrange [dict get $cells_before [$inst getName]] 1 2] ne [$inst getLocation]}
}]
if {[tcl::mathop::+ {*}$moved] > 0} {
  flow_fail "[tcl::mathop::+ {*}$moved] start cells moved in the placement of the new cells"
}

set distances [lsort -real [lmap flop $new_flops {attach_clock $flop}]]
puts "eco1: new flops up to [lindex $distances end] um from their leaf buffers,\
  median [lindex $distances [expr {[llength $distances] / 2}]] um"

# scan: the new flops join the chain after the nearest top flop whose output
# runs on to another scan input, so that no chain ends anew. They take that
# flop's leaf of the scan_en tree, since the port net feeds only its input
# buffer.
set hosts {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $is_added $inst]} {
    continue
  }
  set next [scan_successor $inst]
  if {$next ne "" && [clock_port $inst] eq "clk"} {
    lappend hosts $inst
  }
}
set groups [dict create]
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set best {}
  foreach host $hosts {
    lassign [$host getLocation] hx hy
    set distance [expr {abs($hx - $x) + abs($hy - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $host
      set best_distance $distance
    }
  }
  dict lappend groups $best $flop
}
# Each group takes scan_en through a buffer of its own at its centre. On the
# host's leaf the new flops put scan_en pins up to 365 ps over the 320 ps
# limit (eco1-3), and the repairs leave the net, which is constant in the
# functional mode.
set enable_buffer [$db findMaster BUFx4_ASAP7_75t_R]
set count 0
dict for {host flops} $groups {
  set flops [lmap item [lsort -integer -index 1 [lmap flop $flops {
    list $flop [lindex [$flop getLocation] 0]
  }]] {lindex $item 0}]
  set enable [odb::dbNet_create $block "u_request_xbar/eco1_scan_en_[incr count]"]
  set buffer [odb::dbInst_create $block $enable_buffer "u_request_xbar/eco1_scan_en_buffer_$count"]
  [$buffer findITerm A] connect [[$host findITerm SE] getNet]
  [$buffer findITerm Y] connect $enable
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $buffer setPlacementStatus PLACED
  lappend added $buffer

  set successor [scan_successor $host]
  set previous [[$host findITerm QN] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    [$flop findITerm SE] connect $enable
    set previous [[$flop findITerm QN] getNet]
  }
  $successor disconnect
  $successor connect $previous
}
global_connect
puts "eco1: [llength $new_flops] flops stitched after [dict size $groups] chain flops, $count scan_en buffers"

# repairs: slew and load with a margin, setup, then the top's own setup and
# hold steps, on the extracted wires and estimates of the new nets
report_parasitic_annotation
repair_design -slew_margin 10 -cap_margin 10 -max_utilization 75
repair_timing -setup -setup_margin 2 -sequence "sizeup,swap,vt_swap,buffer" \
  -skip_gate_cloning -skip_buffer_removal -max_utilization 75
set eco_routed 1
source flow/springbok_denc/eco.tcl

# hold buffers on shared nets can leave slew misses, so the slew and load
# repair runs once more after the top's own steps
repair_design -slew_margin 10 -cap_margin 10 -max_utilization 75
global_connect
place_new_cells $cells_before
figures placed

report_check_types -max_slew -max_capacitance -violators > $report_dir/eco1_placed_electrical.rpt
report_checks -path_delay max -corner SS -group_path_count 5 -fields {slew cap fanout} \
  > $report_dir/eco1_placed_setup.rpt

set rerouted [unroute_changed $cells_before $connections_before]
set file [open $report_dir/eco1_rerouted.txt w]
puts $file [join [lsort $rerouted] \n]
close $file
puts "eco1: [llength $rerouted] nets to route"

check_placement -verbose
check_supply {VDD VSS}
check_partitions $report_dir/eco1_start.txt
write_db $out_dir/1_placed.odb
