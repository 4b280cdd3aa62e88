proc flow_fail {message} {
  puts "FLOW-FAIL $message"
  exit 1
}

# every warning while reading the SDC is fatal, so a name that matches
# nothing stops the flow instead of dropping the constraint
proc read_sdc_strict {file} {
  if {![file exists $file]} {
    flow_fail "no SDC at $file"
  }
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} error]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    flow_fail "$file: $error"
  }
  set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $messages]
  if {[llength $warnings] > 0} {
    flow_fail "$file: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

# the constraints as signed off, then the level's flow-only margins (the
# proc flow_margins of its setup.tcl, where there is one), for the stages
# that place and repair; the final stage and the views read the SDC alone
proc read_flow_sdc {file} {
  read_sdc_strict $file
  if {[llength [info procs ::flow_margins]] > 0} {
    ::flow_margins
  }
}

# fill every gap in the rows, without decap, whose metal can touch wires;
# the placer needs a filler of each threshold voltage, for the implant
proc fill_rows {} {
  set fillers {}
  foreach flavour $::vt_flavours {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
  check_supply {VDD VSS}
}

proc check_constrained {} {
  with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  }
  puts -nonewline $report
  if {[string trim $report] ne ""} {
    flow_fail "check_setup reports unconstrained or unclocked logic"
  }
  with_output_to_variable report { report_checks -unconstrained -format end }
  if {[regexp -line {unconstrained} $report]} {
    puts $report
    flow_fail "unconstrained paths reported"
  }
}

# macros lie inside the core, on the row and track grid, and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[lindex [$block getRows] 0] getSpacing]
  set row [lindex [$block getRows] 0]
  set row_height [[$row getSite] getHeight]
  set row_origin [lindex [$row getOrigin] 1]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set errors 0
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![string equal [$inst getPlacementStatus] FIRM] && ![string equal [$inst getPlacementStatus] LOCKED]} {
      puts "macro $name is [$inst getPlacementStatus], not fixed"
      incr errors
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr errors
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0 ||
        ([$box yMin] - $row_origin) % $row_height != 0} {
      puts "macro $name at ([$box xMin], [$box yMin]) is off the site grid"
      incr errors
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] < 0} {
        continue
      }
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
          [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        puts "macros $name and [$other getName] overlap"
        incr errors
      }
    }
  }
  if {$errors > 0} {
    flow_fail "$errors illegal macro placements"
  }
  puts "macros: [llength $macros] legal"
}

proc check_supply {nets} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "open supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    flow_fail "$open supply pins unconnected"
  }
  foreach net $nets {
    if {[catch {check_power_grid -net $net} message]} {
      flow_fail "power grid of $net: $message"
    }
  }
}

proc check_pins {} {
  set loose {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend loose [$bterm getName]
    }
  }
  if {$loose ne {}} {
    flow_fail "[llength $loose] pins not placed, first [lindex $loose 0]"
  }
}
