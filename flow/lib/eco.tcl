source flow/lib/load.tcl

set ::clock_tree_built 1
read_flow_sdc $::env(SDC)
source $kit_dir/setRC.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_wire_rc -clock -layer M5
set_dont_use [concat [get_lib_cells *x1p*_ASAP7*] [get_lib_cells *xp*_ASAP7*] \
  [get_lib_cells DFFHQx4*] [get_lib_cells ICG*]]
estimate_parasitics -placement

source flow/$block/eco.tcl
global_connect
detailed_placement
check_placement -verbose
check_supply {VDD VSS}
check_constrained

estimate_parasitics -placement
set report_stage eco
source flow/lib/report.tcl

write_db $out_dir/8_eco.odb
