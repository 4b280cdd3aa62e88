# hold with the margin that flat timing takes from a block
repair_timing -hold -hold_margin 6 -max_utilization 75

# leakage back from paths with slack, LVT cells to RVT first; not on a
# routed block, where each resized cell costs its nets a new route
if {![info exists eco_routed]} {
  repair_timing -recover_power 100 -max_utilization 75
}
