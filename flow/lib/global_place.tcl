source flow/lib/load.tcl

read_flow_sdc $::env(SDC)
source $kit_dir/setRC.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
check_constrained

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# chains stitched in placement order
source flow/lib/stitch.tcl
source flow/$block/chains.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $out_dir/5_gpl.odb
