set design $::env(CLOCK_DESIGN)
set corner $::env(CORNER)
set label "$design $corner"

proc fail {message} {
  global label
  puts "clock-tree: $label FAIL, $message"
  exit 1
}

proc need {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# a warning while reading parasitics or constraints means dropped data, so it fails the run
proc strictly {what script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} error]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    fail "$what: $error"
  }
  set warnings [regexp -all -inline -line {^(?:Warning|Error|\[WARNING|\[ERROR).*$} $messages]
  if {[llength $warnings] > 0} {
    fail "$what: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# targets at the slow corner, and the balance between levels at every corner
set skew_limit_ps $::env(SKEW_LIMIT_PS)
set insertion_limit_ps $::env(INSERTION_LIMIT_PS)
set balance_limit_ps $::env(BALANCE_LIMIT_PS)
if {[info exists ::env(CLOCK_LIMITS)] && $::env(CLOCK_LIMITS) ne ""} {
  need $::env(CLOCK_LIMITS)
  source $::env(CLOCK_LIMITS)
}

# register groups with a designed clock offset, read from the file the flow reads
set skew_groups {}
if {[info exists ::env(SKEW_GROUPS)] && $::env(SKEW_GROUPS) ne ""} {
  need $::env(SKEW_GROUPS)
  source $::env(SKEW_GROUPS)
  if {[llength $skew_groups] == 0 || [llength $skew_groups] % 6 != 0} {
    fail "$::env(SKEW_GROUPS) does not give six fields a group: $skew_groups"
  }
  foreach {pattern master count offset tolerance leaves} $skew_groups {
    if {![string is double -strict $offset] || ![string is double -strict $tolerance] || $tolerance < 0} {
      fail "group $pattern in $::env(SKEW_GROUPS) has offset '$offset' and tolerance '$tolerance'"
    }
    if {$leaves ni {all early}} {
      fail "group $pattern in $::env(SKEW_GROUPS) has leaves '$leaves', not all or early"
    }
  }
}
set group_patterns [dict create]
foreach {pattern master count offset tolerance leaves} $skew_groups {
  dict set group_patterns $pattern 0
}
set outside ""
if {$skew_groups ne {}} {
  set outside " outside the designed groups"
}

proc designed_group {instance} {
  global skew_groups
  foreach {pattern master count offset tolerance leaves} $skew_groups {
    if {[string match $pattern $instance]} {
      return $pattern
    }
  }
  return {}
}

# routed database, liberty at one corner, extracted parasitics
set kit_dir $::env(KIT_DIR)
source flow/lib/kit.tcl
need $::env(CLOCK_DB)
read_db $::env(CLOCK_DB)
set libs [concat [cell_libs $corner] $macro_libs]
set block_cell ""
if {[info exists ::env(BLOCK_CELL)] && $::env(BLOCK_CELL) ne ""} {
  set block_cell $::env(BLOCK_CELL)
  lappend libs $::env(BLOCK_LIB)
}
suppress_message STA 1212
foreach lib $libs {
  need $lib
  if {[catch {read_liberty $lib} error]} {
    fail "liberty $lib: $error"
  }
}
need $::env(CLOCK_SPEF)
strictly "parasitics $::env(CLOCK_SPEF)" {read_spef $::env(CLOCK_SPEF)}
set ::clock_tree_built 1
need $::env(MODE_SDC)
strictly "constraints $::env(MODE_SDC)" {read_sdc $::env(MODE_SDC)}

# late arrival of the rising edge at every sink, with the constraints' derates
set misses {}
set figures {}
foreach clock $::env(CLOCKS) {
  if {[get_clocks -quiet $clock] eq {}} {
    fail "no clock $clock in $::env(MODE_SDC)"
  }
  set registers {}
  set macros {}
  set ports {}
  set grouped [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set instance [get_full_name [get_cells -of_objects $pin]]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "$clock reaches no rising edge at [get_full_name $pin]"
    }
    if {$cell eq $block_cell} {
      lappend ports [list $instance $arrival]
    } elseif {[string match fakeram* $cell]} {
      lappend macros $arrival
    } elseif {[set group [designed_group $instance]] ne {}} {
      dict lappend grouped $group $arrival
    } else {
      lappend registers $arrival
    }
  }
  if {$registers eq {}} {
    fail "$clock reaches no register$outside"
  }

  # skew and insertion of the registers and macros outside the designed groups
  set sinks [concat $registers $macros]
  set low [tcl::mathfunc::min {*}$sinks]
  set high [tcl::mathfunc::max {*}$sinks]
  set skew [expr {$high - $low}]
  set register_mean [mean $registers]
  set limited [expr {$clock eq "clk" && $corner eq "SS"}]
  set verdict PASS
  if {$limited} {
    if {$skew > $skew_limit_ps} {
      lappend misses "$clock skew [format %.1f $skew] over $skew_limit_ps"
      set verdict FAIL
    }
    if {$high > $insertion_limit_ps} {
      lappend misses "$clock insertion [format %.1f $high] over $insertion_limit_ps"
      set verdict FAIL
    }
    set limits "(limits: skew $skew_limit_ps, insertion $insertion_limit_ps)"
  } else {
    set limits "(no limit for $clock at $corner)"
  }
  puts [format "clock-tree: %s %s %s insertion min %.1f mean %.1f max %.1f, skew %.1f ps over %d registers and %d macros%s, register mean %.1f %s" \
          $label $clock $verdict $low [mean $sinks] $high $skew [llength $registers] [llength $macros] $outside $register_mean $limits]
  dict set figures $clock register_mean_ps $register_mean

  # each designed group against its offset from the other registers, and its own spread
  foreach {pattern master count offset tolerance leaves} $skew_groups {
    if {![dict exists $grouped $pattern]} {
      continue
    }
    dict incr group_patterns $pattern
    set arrivals [dict get $grouped $pattern]
    set group_low [tcl::mathfunc::min {*}$arrivals]
    set group_high [tcl::mathfunc::max {*}$arrivals]
    set group_skew [expr {$group_high - $group_low}]
    set measured [expr {[mean $arrivals] - $register_mean}]
    # a group is late by design, so its insertion limit moves with its offset
    set group_insertion_limit [expr {$insertion_limit_ps + $offset + $tolerance}]
    set verdict PASS
    if {$limited} {
      if {abs($measured - $offset) > $tolerance} {
        lappend misses "$pattern offset [format %.1f $measured] against designed $offset within $tolerance"
        set verdict FAIL
      }
      if {$group_skew > $skew_limit_ps} {
        lappend misses "$pattern skew [format %.1f $group_skew] over $skew_limit_ps"
        set verdict FAIL
      }
      if {$group_high > $group_insertion_limit} {
        lappend misses "$pattern insertion [format %.1f $group_high] over $group_insertion_limit"
        set verdict FAIL
      }
      set limits "(limits: offset $offset within $tolerance, skew $skew_limit_ps, insertion $group_insertion_limit)"
    } else {
      set limits "(designed $offset at SS, no limit for $clock at $corner)"
    }
    puts [format "clock-tree: %s %s group %s %s offset %.1f ps from the other registers' mean, insertion min %.1f mean %.1f max %.1f, skew %.1f ps over %d registers %s" \
            $label $clock $pattern $verdict $measured $group_low [mean $arrivals] $group_high $group_skew [llength $arrivals] $limits]
  }

  # each partition's registers against the top's own, through its clock port
  if {$ports ne {} && $clock eq "clk"} {
    need $::env(PARTITION_FIGURES)
    set partition [dict create {*}[read [open $::env(PARTITION_FIGURES)]]]
    if {![dict exists $partition clk register_mean_ps]} {
      fail "no clk register_mean_ps in $::env(PARTITION_FIGURES)"
    }
    set inside [dict get $partition clk register_mean_ps]
    foreach port $ports {
      lassign $port instance arrival
      set offset [expr {$arrival + $inside - $register_mean}]
      set verdict PASS
      if {abs($offset) > $balance_limit_ps} {
        lappend misses "$instance off by [format %.1f $offset]"
        set verdict FAIL
      }
      puts [format "clock-tree: %s %s %s %s port %.1f + partition registers %.1f against top registers %.1f, off %.1f ps (limit %s)" \
              $label $clock $instance $verdict $arrival $inside $register_mean $offset $balance_limit_ps]
    }
  }
}

# worst launch-to-capture skew of timed paths, clock uncertainty and pessimism removal included
foreach check {setup hold} {
  sta::redirect_string_begin
  report_clock_skew -$check -include_internal_latency -digits 1
  set text [sta::redirect_string_end]
  set clock ""
  set found 0
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
      continue
    }
    if {[regexp "^\\s*(-?\[0-9.\]+) $check skew" $line -> skew]} {
      puts "clock-tree: $label $clock worst $check skew of timed paths $skew ps, uncertainty included (reported, not limited)"
      incr found
    }
  }
  if {$found == 0} {
    puts $text
    fail "cannot parse report_clock_skew -$check"
  }
}

# a designed group that matches no register is a stale pattern, not a pass
dict for {pattern matched} $group_patterns {
  if {$matched == 0} {
    fail "designed group $pattern matches no register of [join $::env(CLOCKS) {, }]"
  }
}

if {[info exists ::env(FIGURES)]} {
  set file [open $::env(FIGURES) w]
  puts $file $figures
  close $file
}
if {$misses ne {}} {
  puts "clock-tree: $label FAIL [join $misses {, }]"
  exit 1
}
puts "clock-tree: $label PASS"
