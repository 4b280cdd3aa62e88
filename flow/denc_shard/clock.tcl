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

# the reply head's gate takes its enable from srsp_head_lane within the port
# budget, which counts from the registers' arrival, while the gate is clocked
# 90 ps before them, so it is clocked 45 ps later
set head_gate [get_cells -hierarchical *u_head_gate*]
if {[llength $head_gate] != 1} {
  flow_fail "found [llength $head_gate] reply head gates"
}
set clock_pin_delays [list [get_full_name $head_gate]/CLK 45]

set hold_margin 10
