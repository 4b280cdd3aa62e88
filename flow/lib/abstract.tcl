source flow/lib/load.tcl

# write_timing_model counts the clock port's driving cell into every arc,
# so the views are written from the SDC without set_driving_cell
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
read_sdc_strict $::env(SDC)
source $kit_dir/setRC.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
estimate_parasitics -placement

set view ${design}_[string tolower $corner]
write_timing_model -library_name $view -cell_name $design $out_dir/$view.lib
if {$corner eq "SS"} {
  write_abstract_lef $out_dir/$design.lef
}
