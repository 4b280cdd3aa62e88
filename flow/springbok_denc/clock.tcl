# clock wires are estimated on M5, where the tree is routed; the platform's
# default resistance is more than twice that of M5
set_wire_rc -clock -layer M5

# the partitions are left off the register tree and get a trunk of their own
set block_pins [detach_macro_clocks clk]

# LVT buffers, the leaves clustered at the default size; the net repair
# takes SLVT repeaters and dummy loads unless they are barred
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]

# the tree builder clusters no clock of 200 sinks or fewer, so the leaf
# buffers of pclk stay at its H-tree's branch points in the middle channel,
# up to 97 um of M2 and M3 from their registers; each one moves with its
# dummy load to the middle of the registers that it drives
set db_block [ord::get_db_block]
set pclk_leaves {}
foreach inst [$db_block getInsts] {
  if {![string match clkbuf_*_pclk [$inst getName]]} {
    continue
  }
  set moved [list $inst]
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match clkload* [[$iterm getInst] getName]]} {
      lappend moved [$iterm getInst]
      continue
    }
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      set xs {}
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {$xs eq {}} {
    continue
  }
  foreach one $moved {
    $one setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }
  lappend pclk_leaves $inst
}

# A leaf whose registers stand apart keeps long wires from its centre: in
# route-top-2 the 4 pins of the presetn synchronizer were 119.6 ps of slew
# at TT. Registers more than 25 um from their leaf buffer get a buffer of
# the same kind at their own centre, fed from the leaf's input, one for each
# group of them within 50 um.
proc split_far_sinks {inst radius} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$inst getLocation] bx by
  set far {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {hypot($x - $bx, $y - $by) > $radius * $dbu} {
      lappend far [list $iterm $x $y]
    }
  }
  set count 0
  while {$far ne {}} {
    lassign [lindex $far 0] seed sx sy
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink iterm x y
      if {hypot($x - $sx, $y - $sy) <= 2 * $radius * $dbu} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set gx 0.0
    set gy 0.0
    foreach sink $group {
      set gx [expr {$gx + [lindex $sink 1] / double([llength $group])}]
      set gy [expr {$gy + [lindex $sink 2] / double([llength $group])}]
    }
    set name [$inst getName]_far$count
    set buffer [odb::dbInst_create $block [$inst getMaster] $name]
    $buffer setLocation [expr {int($gx)}] [expr {int($gy)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$inst findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    puts "clock: [llength $group] pclk registers from [$inst getName] to $name"
    incr count
  }
}
foreach inst $pclk_leaves {
  split_far_sinks $inst 25
}
detailed_placement

# one placed clock buffer, its input on net_in; returns its output net
proc trunk_buffer {name master net_in x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set net_out [odb::dbNet_create $block ${name}_out]
  $net_out setSigType CLOCK
  [$inst findITerm A] connect $net_in
  [$inst findITerm Y] connect $net_out
  return $net_out
}

# mean arrival of the partitions' clock pins in ps
proc pin_mean_arrival {iterms} {
  estimate_parasitics -placement
  sta::worst_slack -max
  set arrivals {}
  foreach iterm $iterms {
    lappend arrivals [clock_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# the hardened blocks get a trunk of their own, built after the register
# tree: a strong buffer at the clock port, a repeater on the way to the
# spine, a root at the blocks' centre, one branch for each half of the row
# and one buffer for each pair of facing clock pins. Delay buffers then go
# ahead of whichever of the two trees is early, until the blocks' pins lead
# the mean register by the blocks' own insertion delay at SS.
proc build_block_trunk {iterms port lead} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set box [$bterm getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set register_loads [$port_net getITerms]
  set pins {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $iterm $x $y]
  }
  set pins [lsort -real -index 1 $pins]
  set centre_y 0.0
  foreach pin $pins {
    set centre_y [expr {$centre_y + [lindex $pin 2] / double([llength $pins])}]
  }

  set inward [expr {$port_y < $centre_y ? 3000 : -3000}]
  set feed_net [trunk_buffer clkblk_feed BUFx24_ASAP7_75t_L $port_net $port_x [expr {$port_y + $inward}]]
  set middle_net [trunk_buffer clkblk_middle BUFx16f_ASAP7_75t_L $feed_net $port_x [expr {($port_y + $centre_y) / 2}]]
  set root_net [trunk_buffer clkblk_root BUFx16f_ASAP7_75t_L $middle_net $port_x $centre_y]
  set half [expr {[llength $pins] / 2}]
  set index 0
  foreach group [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] {
    set xs {}
    foreach pin $group {
      lappend xs [lindex $pin 1]
    }
    set gx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set branch_net [trunk_buffer clkblk_branch_$index BUFx16f_ASAP7_75t_L $root_net $gx $centre_y]
    foreach {first second} $group {
      set x [expr {([lindex $first 1] + [lindex $second 1]) / 2}]
      set name clkblk_pair_[[[lindex $first 0] getInst] getName]
      set pair_net [trunk_buffer $name BUFx12f_ASAP7_75t_L $branch_net $x $centre_y]
      [lindex $first 0] connect $pair_net
      [lindex $second 0] connect $pair_net
    }
    incr index
  }
  detailed_placement

  set trunk_end [$block findInst clkblk_feed]
  set register_net [odb::dbNet_create $block clkreg_delay_out]
  $register_net setSigType CLOCK
  foreach iterm $register_loads {
    $iterm connect $register_net
  }
  set register_end [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clkreg_delay_0]
  $register_end setLocation $port_x [expr {$port_y + 2 * $inward}]
  $register_end setPlacementStatus PLACED
  [$register_end findITerm A] connect $port_net
  [$register_end findITerm Y] connect $register_net
  for {set step 1} {$step <= 16} {incr step} {
    detailed_placement
    set registers [register_mean_arrival]
    set blocks [pin_mean_arrival [lmap pin $pins {lindex $pin 0}]]
    set error [expr {$blocks - ($registers - $lead)}]
    puts "cts: registers at [format %.1f $registers] ps, blocks at [format %.1f $blocks] ps,\
      [format %.1f $error] ps late"
    # a delay buffer moves the error by about 26 ps, so half of that is as
    # close as it gets; a tighter bound stepped past it and back in one trial,
    # which left the whole tree 40 ps later
    if {abs($error) <= 14} {
      break
    }
    # one more buffer ahead of the early tree, beside the port
    if {$error > 0} {
      set end $register_end
      set name clkreg_delay_$step
    } else {
      set end $trunk_end
      set name clkblk_delay_$step
    }
    set end_in [[$end findITerm A] getNet]
    [$end findITerm A] disconnect
    set delayed [trunk_buffer $name BUFx4_ASAP7_75t_L $end_in $port_x [expr {$port_y + 3 * $inward}]]
    [$end findITerm A] connect $delayed
    if {$error > 0} {
      set register_end [$block findInst $name]
    } else {
      set trunk_end [$block findInst $name]
    }
  }
  foreach pin $pins {
    set name [[[lindex $pin 0] getInst] getName]/[[[lindex $pin 0] getMTerm] getName]
    puts "cts: $name at [format %.1f [clock_arrival $name]] ps"
  }
}

# the trunk is balanced on propagated clocks; 235 ps is the routed
# partition's mean insertion delay at SS (route-5, rebuild-2). With the
# 219 ps of rebuild-1's partition the blocks of route-top-5 ended 28 to
# 50 ps after the top's registers
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)

# the registers above the spine, in the middle channel and along the north
# edge, are reached only up the channel from the tree's buffers on the
# spine's edge, behind repeaters that -repair_clock_nets adds after the tree
# is balanced, and arrive up to 60 ps late; their leaf buffers get a branch
# of their own from the tree's root, a buffer for each twelve of them, with
# delay buffers beside the root until they arrive within 12 ps of the mean
set die [$db_block getDieArea]
set spine_top [$die yMax]
foreach inst [macro_insts] {
  set y [[$inst getBBox] yMin]
  if {$y > ([$die yMin] + [$die yMax]) / 2} {
    set spine_top [expr {min($spine_top, $y)}]
  }
}
set leaves {}
foreach inst [$db_block getInsts] {
  lassign [$inst getLocation] x y
  if {[string match clkbuf_leaf_*_clk [$inst getName]] && $y > $spine_top} {
    lappend leaves [list $inst $x $y]
  }
}
set root [$db_block findInst clkbuf_0_clk]
lassign [$root getLocation] root_x root_y
set feed_net [trunk_buffer clkchan_feed BUFx16f_ASAP7_75t_L [[$root findITerm Y] getNet] \
  [expr {[tcl::mathop::+ {*}[lmap leaf $leaves {lindex $leaf 1}]] / [llength $leaves]}] \
  [expr {[tcl::mathop::+ {*}[lmap leaf $leaves {lindex $leaf 2}]] / [llength $leaves]}]]
set leaves [lsort -integer -decreasing -index 2 $leaves]
set channel_registers {}
set old_nets {}
for {set first 0} {$first < [llength $leaves]} {incr first 12} {
  set group [lrange $leaves $first [expr {$first + 11}]]
  set group_net [trunk_buffer clkchan_group_[expr {$first / 12}] BUFx12f_ASAP7_75t_L $feed_net \
    [expr {[tcl::mathop::+ {*}[lmap leaf $group {lindex $leaf 1}]] / [llength $group]}] \
    [expr {[tcl::mathop::+ {*}[lmap leaf $group {lindex $leaf 2}]] / [llength $group]}]]
  foreach leaf $group {
    set iterm [[lindex $leaf 0] findITerm A]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $group_net
    foreach load [[[[lindex $leaf 0] findITerm Y] getNet] getITerms] {
      if {![$load isOutputSignal]} {
        lappend channel_registers [[$load getInst] getName]/[[$load getMTerm] getName]
      }
    }
  }
}
# tree buffers and repeaters left without a load
foreach net [lsort -unique $old_nets] {
  while {[llength [$net getITerms]] == 1 && [[lindex [$net getITerms] 0] isOutputSignal]} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set in_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $in_net
  }
}
set end [$db_block findInst clkchan_feed]
for {set step 1} {$step <= 16} {incr step} {
  detailed_placement
  set registers [register_mean_arrival]
  set channel [expr {[tcl::mathop::+ {*}[lmap pin $channel_registers {clock_arrival $pin}]] \
    / [llength $channel_registers]}]
  puts "cts: registers at [format %.1f $registers] ps, above the spine at [format %.1f $channel] ps"
  if {$channel > $registers - 12} {
    break
  }
  set end_in [[$end findITerm A] getNet]
  [$end findITerm A] disconnect
  set delayed [trunk_buffer clkchan_delay_$step BUFx4_ASAP7_75t_L $end_in $root_x $root_y]
  [$end findITerm A] connect $delayed
  set end [$db_block findInst clkchan_delay_$step]
}

build_block_trunk $block_pins clk 235

# the clock of each leaf group of a skew group's registers passes the group's
# delay cells, placed beside them; the crossbar's reply registers capture the
# partitions' late outputs and launch into the spine with over 300 ps to spare.
# With leaves "early", only the leaf groups whose registers come before the
# other registers' mean plus the offset less its tolerance take the cells:
# route-top-3 delayed every key_ready leaf, and lane 0's, already 26 ps
# after the mean, ended 56 ps after it, over the port skew limit
proc delay_register_clocks {group pattern master count offset tolerance leaves} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [string match $pattern [$inst getName]]} {
      dict lappend groups [[$iterm getNet] getName] $iterm
    }
  }
  if {$leaves eq "early"} {
    set mean [register_mean_arrival]
    dict for {net_name iterms} $groups {
      set arrivals [lmap iterm $iterms {
        clock_arrival [[$iterm getInst] getName]/CLK
      }]
      set leaf [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
      if {$leaf >= $offset - $tolerance} {
        puts "cts: $net_name of $pattern at [format %.1f $leaf] ps from the mean, not delayed"
        dict unset groups $net_name
      } else {
        puts "cts: $net_name of $pattern at [format %.1f $leaf] ps from the mean, delayed"
      }
    }
    if {[dict size $groups] == 0} {
      puts "cts: no leaf group of $pattern delayed"
      return
    }
  }
  set index 0
  dict for {net_name iterms} $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm disconnect
    }
    set x [expr {$sum_x / [llength $iterms]}]
    set y [expr {$sum_y / [llength $iterms]}]
    set net [$block findNet $net_name]
    for {set step 0} {$step < $count} {incr step} {
      set net [trunk_buffer clkskew_${group}_${index}_$step $master $net $x $y]
    }
    foreach iterm $iterms {
      $iterm connect $net
    }
    incr index
  }
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack -max
  set arrivals {}
  dict for {net_name iterms} $groups {
    foreach iterm $iterms {
      lappend arrivals [clock_arrival [[$iterm getInst] getName]/CLK]
    }
  }
  set arrivals [lsort -real $arrivals]
  puts "cts: [llength $arrivals] registers $pattern in $index groups, clock at\
    [format %.1f [lindex $arrivals 0]] to [format %.1f [lindex $arrivals end]] ps"
}

set group 0
foreach {pattern master count offset tolerance leaves} [source flow/springbok_denc/skew_groups.tcl] {
  delay_register_clocks $group $pattern $master $count $offset $tolerance $leaves
  incr group
}

# the clock port that a net reaches through buffers alone, or "" behind a
# gate or any other cell
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# The tree builder leaves a few registers far from the others' arrival: in
# route-top-4 one counter register hung straight on a branch net 34 ps
# before the mean at the tree (30 ps on the final database), and the ten registers of
# one spine leaf, fed through a repeater that the net repair added, 38 ps
# after it (54 ps in the own check on the final database), and the spread
# between the two was the 84.4 ps that failed the limit of 80.
# A register outside the designed groups that arrives more than $limit ps
# from the other registers' mean at SS moves to the nearest tree buffer of
# the same clock, ungated, that arrives within 12 ps of that mean. Registers
# behind clock gates stay where they are.
# Each buffer takes at most $per_buffer moved registers, all within $radius um.
# Without these bounds, rebuild-4 hung 119 registers of lane 0's ingress,
# 27 ps late, on one BUFx8 leaf 40 to 50 um away, whose 97 fF then gave them
# 325 ps of slew and made them 150 ps late. A register with no such buffer
# stays on its own leaf.
proc rebalance_outlier_registers {clock limit patterns {per_buffer 4} {radius 25}} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  sta::worst_slack -max
  set registers {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$inst getMaster] isBlock] ||
        [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set grouped 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set grouped 1
      }
    }
    if {!$grouped && [clock_root [$iterm getNet]] eq $clock} {
      lappend registers [list $iterm [clock_arrival [$inst getName]/CLK]]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap register $registers {lindex $register 1}]] \
    / [llength $registers]}]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] &&
        [clock_root [[$inst findITerm A] getNet]] eq $clock} {
      set arrival [clock_arrival [$inst getName]/Y]
      if {abs($arrival - $mean) < 12} {
        lappend buffers $inst
      }
    }
  }
  set taken [dict create]
  set moved 0
  set kept 0
  set dbu [$block getDbUnitsPerMicron]
  foreach register $registers {
    lassign $register iterm arrival
    if {abs($arrival - $mean) <= $limit} {
      continue
    }
    if {$buffers eq {}} {
      flow_fail "no tree buffer of $clock arrives within 12 ps of the mean"
    }
    lassign [$iterm getAvgXY] found x y
    set best {}
    foreach inst $buffers {
      if {[dict exists $taken $inst] && [dict get $taken $inst] >= $per_buffer} {
        continue
      }
      lassign [$inst getLocation] buffer_x buffer_y
      set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if {$distance <= $radius * $dbu && ($best eq {} || $distance < [lindex $best 1])} {
        set best [list $inst $distance]
      }
    }
    set name [[$iterm getInst] getName]
    if {$best eq {}} {
      puts "cts: $name stays [format %.1f [expr {$arrival - $mean}]] ps off the mean,\
        no tree buffer with room within $radius um"
      incr kept
      continue
    }
    lassign $best inst distance
    dict incr taken $inst
    $iterm disconnect
    $iterm connect [[$inst findITerm Y] getNet]
    puts "cts: $name from [format %.1f [expr {$arrival - $mean}]] ps off the mean\
      to [$inst getName], [format %.1f [expr {$distance / double($dbu)}]] um away"
    incr moved
  }
  estimate_parasitics -placement
  puts "cts: $moved of [llength $registers] $clock registers moved and $kept kept, mean\
    [format %.1f $mean] ps"
}

set grouped {}
foreach {pattern master count offset tolerance leaves} [source flow/springbok_denc/skew_groups.tcl] {
  lappend grouped $pattern
}
rebalance_outlier_registers clk 25 $grouped

set clock_pin_delays {}

