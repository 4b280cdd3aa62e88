set report_dir $out_dir/reports
file mkdir $report_dir

report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
  > $report_dir/${report_stage}_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/${report_stage}_electrical.rpt
report_design_area > $report_dir/${report_stage}_area.rpt

set cells 0
set slvt 0
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

set summary [open $report_dir/${report_stage}_summary.txt w]
foreach {key value} [list \
    wns_ps [format %.1f [sta::worst_slack -max]] \
    tns_ps [format %.1f [sta::total_negative_slack -max]] \
    cells $cells \
    taps $taps \
    slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]] \
    utilization_pct [format %.1f [expr {100.0 * [rsz::utilization]}]]] {
  puts $summary "$key $value"
  puts "$report_stage: $key $value"
}
close $summary
