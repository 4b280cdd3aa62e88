source flow/lib/load.tcl

read_flow_sdc $::env(SDC)
source $kit_dir/setRC.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use [concat [get_lib_cells *x1p*_ASAP7*] [get_lib_cells *xp*_ASAP7*] \
  [get_lib_cells DFFHQx4*] [get_lib_cells ICG*]]

# tie cells beside their loads, then slew, load and fanout
repair_tie_fanout -separation 1 $tie_low_cell/L
repair_tie_fanout -separation 1 $tie_high_cell/H
# a buffer beside every port, so that no port meets logic; scan_en and
# test_mode are buffered too, with their case analysis lifted
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
read_flow_sdc $::env(SDC)
estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 10 -max_utilization 75

# the SDC holds scan_en and test_mode by case analysis, but they switch in
# shift, so their nets are repaired once more with the case analysis lifted
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 15 -cap_margin 10 -max_utilization 75
read_flow_sdc $::env(SDC)
global_connect

# setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -max_utilization 75
global_connect

set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supply {VDD VSS}

estimate_parasitics -placement
check_constrained
set report_stage place
source flow/lib/report.tcl

write_db $out_dir/6_place.odb
