source flow/lib/load.tcl

read_sdc_strict $::env(SDC)
source $kit_dir/setRC.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use [concat [get_lib_cells *x1p*_ASAP7*] [get_lib_cells *xp*_ASAP7*] \
  [get_lib_cells DFFHQx4*] [get_lib_cells ICG*]]

source flow/$block/clock.tcl
global_connect

# the SDC turns to propagated clocks once the tree is built
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
estimate_parasitics -placement
report_clock_skew
report_clock_latency

repair_timing -setup -max_utilization 75
repair_timing -hold -hold_margin $hold_margin -max_utilization 75
global_connect
detailed_placement
check_placement -verbose
check_supply {VDD VSS}
check_constrained

estimate_parasitics -placement
set report_stage cts
source flow/lib/report.tcl

write_db $out_dir/7_cts.odb
