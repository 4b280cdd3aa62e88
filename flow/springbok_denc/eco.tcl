# On the routed top the full reroute after the repair moved the worst path
# by 10 ps (route-top-4, +6.9 to -2.9 ps), so setup is taken to a margin
# above that before hold
if {[info exists eco_routed]} {
  repair_timing -setup -setup_margin 12 -sequence "sizeup,swap,vt_swap,buffer" \
    -skip_gate_cloning -skip_buffer_removal -max_utilization 75
}

# hold with the top's margin from its setup, which covers the partitions'
# views as well as what flat timing takes from a block
repair_timing -hold -hold_margin $hold_margin -max_utilization 75

# leakage back from paths with slack, LVT cells to RVT first; not on a
# routed block, where each resized cell costs its nets a new route
if {![info exists eco_routed]} {
  repair_timing -recover_power 100 -max_utilization 75
}
