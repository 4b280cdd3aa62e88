source flow/lib/corners.tcl

fill_rows

# the database and DEF are written before extraction, which drops the
# router's patches
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# one extraction, annotated to each corner on its own
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/final.spef
}

set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
check_constrained
report_clock_skew -digits 1
report_clock_latency -digits 1
foreach corner $corners {
  puts "final: hold_[string tolower $corner]_ps [format %.1f [sta::worst_slack -min -corner $corner]]"
  puts "final: hold_tns_[string tolower $corner]_ps\
    [format %.1f [sta::total_negative_slack -min -corner $corner]]"
}
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} \
  > $out_dir/reports/final_hold_paths.rpt

set report_stage final
source flow/lib/report.tcl

# routed partition without the supply grid
save_image -width 300 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $out_dir/final.png
