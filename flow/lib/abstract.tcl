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

# a slew limit on every data input of the view (the level's
# input_slew_limit_ps), after each input's direction; clock pins keep none
proc limit_input_slew {lib limit_ps} {
  set in [open $lib]
  set lines [split [read $in] "\n"]
  close $in
  set out {}
  set limited 0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    lappend out $line
    if {[regexp {^(\s*)direction : input;$} $line -> indent] &&
        ![regexp {^\s*clock : true;$} [lindex $lines [expr {$i + 1}]]]} {
      lappend out "${indent}max_transition : $limit_ps;"
      incr limited
    }
  }
  if {$limited == 0} {
    flow_fail "$lib: no data input to limit"
  }
  set file [open $lib w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts "abstract: $limited input pins and buses of $lib limited to $limit_ps ps of slew"
}

set view ${design}_[string tolower $corner]
write_timing_model -library_name $view -cell_name $design $out_dir/$view.lib
limit_input_slew $out_dir/$view.lib $input_slew_limit_ps
if {$corner eq "SS"} {
  write_abstract_lef $out_dir/$design.lef
}
