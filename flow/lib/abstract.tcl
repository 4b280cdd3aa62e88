source flow/lib/load.tcl

# write_timing_model counts the clock port's driving cell into every arc,
# so the views are written from the SDC without set_driving_cell
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)

# The SPEF goes in after the SDC. Read before it, the timing that places the
# port budgets kept the 5 fF port loads in the reduced parasitics, and every
# arc of the views carried them. The views are written without derates, which
# the top applies to them as to any cell.
read_spef $::env(SPEF)

set view ${design}_[string tolower $corner]
write_timing_model -library_name $view -cell_name $design $out_dir/$view.lib
if {$corner eq "SS"} {
  write_abstract_lef $out_dir/$design.lef
}
