# clock wires are estimated on M5, where the tree is routed; the platform's
# default resistance is more than twice that of M5
set_wire_rc -clock -layer M5

# the macros are left off the tree and joined to it afterwards, because the
# tree builder gives them a branch of their own that arrives 140 ps late
set macro_clock_pin clk
set macro_clock_pins [detach_macro_clocks $macro_clock_pin]

# LVT buffers, the leaves clustered at the default size
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

attach_macro_clocks $macro_clock_pins

# The reply head's gate takes its enable from srsp_head_lane within the port
# budget, which counts from the registers' mean arrival. The tree builder hung
# the head's 22 registers two buffer levels below the gate, 88 ps after its
# clock pin, so a gate late enough for its enable put them 53 ps after the
# mean (route-3). The branch is taken out, the gate is sized up to drive the
# registers itself, and its clock pin moves 55 ps later on the tree: the
# registers then arrive near the mean and the enable gains 10 ps.
set head_gate [get_cells -hierarchical *u_head_gate*]
if {[llength $head_gate] != 1} {
  flow_fail "found [llength $head_gate] reply head gates"
}
set gate [[ord::get_db_block] findInst [get_full_name $head_gate]]
set gated_net [[$gate findITerm GCLK] getNet]
set branch [list $gated_net]
set sinks {}
set removed {}
while {$branch ne {}} {
  set net [lindex $branch 0]
  set branch [lrange $branch 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match clkload* [$inst getName]]} {
      lappend removed $inst
    } elseif {[regexp {^BUF} $master] && [[$iterm getMTerm] getName] eq "A"} {
      lappend removed $inst
      lappend branch [[$inst findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    } else {
      flow_fail "head gate branch reaches [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $gated_net
}
foreach inst $removed {
  set out [$inst findITerm Y]
  set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
$gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
puts "cts: head gate drives [llength $sinks] registers, [llength $removed] branch cells removed"
set clock_pin_delays [list [get_full_name $head_gate]/CLK 55]

set hold_margin 10
