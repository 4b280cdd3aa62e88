# the egress registers first move beside their ports, so that the chains
# follow where they will stand
source flow/springbok_denc/ports.tcl

# chains 0 to 15 run through the top's own clk flops and then through the
# partitions' chains, chain 16 holds the pclk flops
set top [ord::get_db_block]
set core_flops {}
set apb_flops {}
foreach flop [scan_flops] {
  switch [clock_root [$flop findITerm CLK]] {
    clk {lappend core_flops $flop}
    pclk {lappend apb_flops $flop}
    default {flow_fail "flop [$flop getName] on no known clock"}
  }
}

# the clk flops of each partition column feed its two partitions, the
# southern half the lower one and the northern half the upper one
set columns {{} {} {} {}}
foreach flop $core_flops {
  set x [[$flop getBBox] xMin]
  set column 0
  for {set next 1} {$next < 4} {incr next} {
    if {$x >= [[[$top findInst "u_shard$next"] getBBox] xMin]} {
      set column $next
    }
  }
  lset columns $column [concat [lindex $columns $column] [list $flop]]
}

# A partition's scan output left 260 ps of top wire to its port, and
# scan_out[6] missed its 500 ps budget by 5 ps in route-top-2, so each chain
# ends on the top flop of its segment nearest to the port, which is clocked
# at the top's mean and launches the whole way in time. No first
# synchronizer stage ends a chain.
proc terminal_flop {flops port} {
  set box [$port getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach flop $flops {
    if {[first_stage $flop]} {
      continue
    }
    set fbox [$flop getBBox]
    set distance [expr {abs([$fbox xMin] - $px) + abs([$fbox yMin] - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    flow_fail "no top flop can end the chain at [$port getName]"
  }
  return $best
}

# The buffers that carried the partition's chain output to the port drive
# nothing once the port moves to the top flop, and their last net keeps the
# port's name, which the written netlist then joins to the port
proc drop_dead_buffers {net} {
  while {$net ne "NULL" && [$net getBTermCount] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        return
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    puts "chains: [$inst getName] drives nothing, removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

foreach column {0 1 2 3} {
  set by_height [lsort -integer -index 1 [lmap flop [lindex $columns $column] {
    list $flop [[$flop getBBox] yMin]
  }]]
  set half [expr {[llength $by_height] / 2}]
  set halves [list [lrange $by_height 0 [expr {$half - 1}]] [lrange $by_height $half end]]
  foreach shard [list $column [expr {$column + 4}]] flops $halves {
    set order [serpentine [lmap item $flops {lindex $item 0}] 5.4]
    set length [expr {([llength $order] + 1) / 2}]
    foreach bit {0 1} {
      set chain [expr {2 * $shard + $bit}]
      set segment [lrange $order [expr {$bit * $length}] [expr {($bit + 1) * $length - 1}]]
      set partition [$top findInst "u_shard$shard"]
      set source [[$top findBTerm "scan_in\[$chain\]"] getNet]
      set sink [$top findBTerm "scan_out\[$chain\]"]
      set last [terminal_flop $segment $sink]
      set segment [lsearch -all -inline -not -exact $segment $last]
      stitch $source $segment [$partition findITerm "scan_in\[$bit\]"]
      set old [$sink getNet]
      stitch [[$partition findITerm "scan_out\[$bit\]"] getNet] [list $last] $sink
      drop_dead_buffers $old

      # unbuffered, the partition's output net itself keeps the port's name,
      # and the netlist would short it onto the port and the top flop's output
      set left [$top findNet [$sink getName]]
      if {$left ne "NULL" && [$left getBTermCount] == 0} {
        $left rename "u_shard${shard}_scan_out_$bit"
      }
      puts "chains: chain $chain, [llength $segment] top flops, then u_shard$shard, then [$last getName]"
    }
  }
}

set flops [serpentine $apb_flops 5.4]
stitch [[$top findBTerm "scan_in\[16\]"] getNet] $flops [$top findBTerm "scan_out\[16\]"]
puts "chains: chain 16, [llength $flops] pclk flops"
