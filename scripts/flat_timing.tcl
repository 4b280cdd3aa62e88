set design $::env(FLAT_DESIGN)
set corner $::env(CORNER)
set sdc $::env(MODE_SDC)
set mode [lindex [split [file rootname [file tail $sdc]] _] end]
set report_dir $::env(REPORT_DIR)
set label "$design $corner $mode"

proc fail {message} {
  global label
  puts "flat-timing: $label FAIL, $message"
  exit 1
}

# a warning while reading a netlist, parasitics or constraints means dropped data, so it fails the run
# physical cells have no liberty and are linked as black boxes
proc strictly {what script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} error]
  set messages [sta::redirect_string_end]
  set physical 0
  set warnings {}
  foreach line [split $messages "\n"] {
    if {[regexp {module (TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL) not found} $line]} {
      incr physical
      continue
    }
    puts $line
    if {[regexp {^(Warning|Error|\[WARNING|\[ERROR)} $line]} {
      lappend warnings $line
    }
  }
  if {$physical > 0} {
    puts "$what: $physical physical cell types linked as black boxes"
  }
  if {$failed} {
    fail "$what: $error"
  }
  if {[llength $warnings] > 0} {
    fail "$what: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

proc need {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# worst slack and its end points over the given path sets, in ps
proc worst_path {path_delay sets} {
  set worst {}
  foreach through $sets {
    foreach path_end [find_timing_paths -path_delay $path_delay {*}$through -group_path_count 1] {
      set slack [get_property $path_end slack]
      if {$worst eq {} || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
                     [get_full_name [get_property $path_end endpoint]]]
      }
    }
  }
  return $worst
}

# liberty at one corner, the macro's typical view beside it
set kit_dir $::env(KIT_DIR)
source flow/lib/kit.tcl
suppress_msg 1212
foreach lib [concat [cell_libs $corner] $macro_libs] {
  need $lib
  if {[catch {read_liberty $lib} error]} {
    fail "liberty $lib: $error"
  }
}

# netlists, the partition linked under each of its instances
foreach netlist $::env(FLAT_NETLISTS) {
  need $netlist
  strictly "netlist $netlist" {read_verilog $netlist}
}
strictly "link" {link_design $design}

# parasitics, the partition's under each instance
need $::env(FLAT_SPEF)
strictly "parasitics $::env(FLAT_SPEF)" {read_spef $::env(FLAT_SPEF)}
set blocks {}
if {[info exists ::env(BLOCK_CELL)] && $::env(BLOCK_CELL) ne ""} {
  set blocks [get_cells -filter "ref_name == $::env(BLOCK_CELL)" *]
  if {[llength $blocks] == 0} {
    fail "no instance of $::env(BLOCK_CELL) in $design"
  }
  need $::env(BLOCK_SPEF)
  foreach block $blocks {
    set path [get_full_name $block]
    strictly "parasitics of $path" {read_spef -path $path $::env(BLOCK_SPEF)}
  }
}

# drivers without parasitics, leaving out those whose net has no load (unread inputs, spare outputs)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  fail "cannot parse the parasitic annotation report"
}
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "cannot find $name from the parasitic annotation report"
  }
  set net [$pin net]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend unannotated $name
  }
}
if {$unannotated ne {}} {
  fail "[llength $unannotated] loaded nets without parasitics, first driver [lindex $unannotated 0]"
}

# constraints as committed, read from the project root
set ::clock_tree_built 1
need $sdc
# port budgets count from the mean clock arrival at the top's own registers, as sign-off
# takes it with each partition by its view, so the partitions' clock inputs are cut while
# the constraints are read. The clocks are set propagated again after, because the timer
# keeps the clock network that it found under the cut until a clock changes.
set block_clock_cells {}
foreach block $blocks {
  set clock_net [get_nets [get_full_name $block]/clk]
  lappend block_clock_cells {*}[get_cells -of_objects [get_pins -of_objects $clock_net -filter "direction == input"]]
}
if {$block_clock_cells ne {}} {
  set_disable_timing $block_clock_cells
}
strictly "constraints $sdc" {read_sdc $sdc}
if {$block_clock_cells ne {}} {
  unset_disable_timing $block_clock_cells
  set_propagated_clock [all_clocks]
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1 (shift mode), so the
# registers behind it would go untimed. SE is set to 0 there instead, which leaves the gate
# passing the clock by ENA and changes no other path, because SE feeds only the gate's latch.
set held {}
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  set pin [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    lappend held $pin
  }
}
if {$held ne {}} {
  suppress_msg 1521
  set_case_analysis 0 $held
  puts "flat-timing: $label [llength $held] clock gates timed with SE at 0 in place of 1"
}

# unconstrained endpoints and registers without a clock
with_output_to_variable unchecked {check_setup -verbose -unconstrained_endpoints -no_clock}
puts -nonewline $unchecked
set unconstrained 0
foreach {line count} [regexp -all -inline -line {^Warning: There (?:are|is) (\d+) } $unchecked] {
  incr unconstrained $count
}
if {$unconstrained == 0 && [string trim $unchecked] ne ""} {
  fail "cannot parse the check_setup report"
}

# every path, then the paths across a partition boundary
if {$blocks ne {}} {
  set boundary [list [list -through [get_pins -of_objects $blocks]]]
} else {
  set boundary [list [list -from [all_inputs]] [list -to [all_outputs]]]
}
file mkdir $report_dir
set report [file join $report_dir [string map {" " _} $label].rpt]
set fields {-fields {slew capacitance fanout} -digits 1}
report_checks -path_delay max -group_path_count 5 {*}$fields > $report
report_checks -path_delay min -group_path_count 5 {*}$fields >> $report
foreach through $boundary {
  report_checks -path_delay max {*}$through -group_path_count 5 {*}$fields >> $report
  report_checks -path_delay min {*}$through -group_path_count 5 {*}$fields >> $report
}

set setup [worst_path max [list {}]]
set hold [worst_path min [list {}]]
set setup_crossing [worst_path max $boundary]
set hold_crossing [worst_path min $boundary]
foreach {name result} [list setup $setup hold $hold "boundary setup" $setup_crossing "boundary hold" $hold_crossing] {
  if {$result eq {}} {
    fail "no $name path"
  }
}
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
puts "flat-timing: $label worst boundary setup path [lindex $setup_crossing 1] to [lindex $setup_crossing 2]"
puts "flat-timing: $label worst boundary hold path [lindex $hold_crossing 1] to [lindex $hold_crossing 2]"

# summary
set misses {}
foreach {name slack} [list setup [lindex $setup 0] hold [lindex $hold 0]] {
  if {$slack < 0} {
    lappend misses "$name slack negative"
  }
}
if {$unconstrained > 0} {
  lappend misses "$unconstrained unconstrained"
}
set figures [format "setup wns %.1f tns %.1f, hold wns %.1f tns %.1f, boundary setup %.1f hold %.1f, unconstrained %d (ps, macro paths estimated from the typical view)" \
               [lindex $setup 0] $setup_tns [lindex $hold 0] $hold_tns \
               [lindex $setup_crossing 0] [lindex $hold_crossing 0] $unconstrained]
if {$misses ne {}} {
  puts "flat-timing: $label FAIL [join $misses {, }]: $figures"
  exit 1
}
puts "flat-timing: $label PASS $figures"
