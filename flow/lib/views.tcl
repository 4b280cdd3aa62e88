source flow/lib/load.tcl

set ::clock_tree_built 1
set suffix [string tolower $corner]

# one mode's constraints, resolved at this corner
if {[info exists ::env(MODE)]} {
  # the SPEF goes in before the SDC, whose helper times the design to pick
  # the reference registers, and a load set after that is timed wrongly
  read_spef $::env(SPEF)
  set mode $::env(MODE)
  read_sdc_strict constraints/${design}_$mode.sdc

  # the common file goes in whole, and the sign-off helper, which a reader
  # elsewhere lacks, gives way to the register that it picked at this corner
  proc resolve_sdc {file} {
    set text ""
    set handle [open $file]
    set lines [split [read -nonewline $handle] \n]
    close $handle
    foreach line $lines {
      if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
        append text [resolve_sdc [file join [file dirname $file] $name]]
        continue
      }
      if {[regexp {^\s*source\s+(\S+)\s*$} $line -> helper]} {
        set handle [open $helper]
        set body [read $handle]
        close $handle
        if {![string match "*proc at_mean_arrival *" $body]} {
          flow_fail "$file sources $helper, which the views can't carry"
        }
        continue
      }
      if {[string match "*mean_clock_arrival*" $line]} {
        flow_fail "$file: mean_clock_arrival has no resolved form in the views"
      }
      while {[regexp {\[at_mean_arrival (\S+)\]} $line call clock]} {
        set words [at_mean_arrival $clock]
        if {[llength $words] != 4} {
          flow_fail "$file: $clock has no reference register"
        }
        set pin [get_full_name [lindex $words 3]]
        set line [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $line]
      }
      append text $line \n
    }
    return $text
  }

  set text [resolve_sdc constraints/${design}_$mode.sdc]
  set handle [open $out_dir/${design}_${mode}_$suffix.sdc w]
  puts $handle "# constraints/${design}_$mode.sdc on the routed database at $corner, common file inlined"
  puts $handle "# and port budgets against the register nearest the mean clock arrival at $corner;"
  puts $handle "# times in ps and loads in fF, the units of the kit's Liberty"
  puts $handle "set ::clock_tree_built 1\n"
  puts -nonewline $handle $text
  close $handle
  exit
}

# timing model without the boundary's driving cells
# write_timing_model counts the clock port's driving cell into every arc
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
read_sdc_strict $::env(SDC)

# Here the SPEF goes in after the SDC. Read before it, the timing that places
# the port budgets kept the SDC's 5 fF port loads in the reduced parasitics,
# and every arc and input pin of the model carried them.
read_spef $::env(SPEF)
write_timing_model -library_name ${design}_$suffix -cell_name $design $out_dir/${design}_$suffix.lib

if {$corner ne "SS"} {
  exit
}

write_abstract_lef $out_dir/$design.lef

# fill, taps, decaps and end caps have no function and stay out of the logical netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[get_lib_cells -quiet */$name] eq "" ||
        [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical $name
    }
  }
}
write_verilog -include_pwr_gnd $out_dir/${design}_physical.v
write_verilog -remove_cells $physical $out_dir/$design.v
