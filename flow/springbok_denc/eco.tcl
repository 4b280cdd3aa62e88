# hold with the margin that flat timing takes from a block, then leakage
# back from paths with slack, LVT cells to RVT first
repair_timing -hold -hold_margin 6 -max_utilization 75
repair_timing -recover_power 100 -max_utilization 75
