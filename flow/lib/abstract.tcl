source flow/lib/load.tcl

# the SPEF goes in before the SDC, whose port budgets are placed by timing
# the design; read after them, the views came out 15 to 29 ps fast at SS
read_spef $::env(SPEF)

# write_timing_model counts the clock port's driving cell into every arc,
# so the views are written from the SDC without set_driving_cell
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)

set view ${design}_[string tolower $corner]
write_timing_model -library_name $view -cell_name $design $out_dir/$view.lib
if {$corner eq "SS"} {
  write_abstract_lef $out_dir/$design.lef
}
