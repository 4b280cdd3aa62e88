# scan flops of the block, in placement order along row bands: north to
# south, west to east in one band and back in the next
proc serpentine {flops band} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach flop $flops {
    set box [$flop getBBox]
    set row [expr {int(-[$box yMin] / ($band * $dbu))}]
    set x [expr {$row % 2 ? -[$box xMin] : [$box xMin]}]
    lappend keyed [list $row $x $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# the port or pin net at the root of a clock pin, through gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# a first synchronizer stage samples a port or a flop of another clock,
# directly or through one inverter or buffer
proc first_stage {flop} {
  set root [clock_root [$flop findITerm CLK]]
  set net [[$flop findITerm D] getNet]
  for {set hop 0} {$hop < 2 && $net ne "NULL"} {incr hop} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [expr {[clock_root [$inst findITerm CLK]] ne $root}]
    }
    if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# threads SI through the flops from a source net; the last QN drives the
# sink, a port or a partition's scan_in pin
proc stitch {source flops sink} {
  set top [ord::get_db_block]
  if {$flops ne {} && [first_stage [lindex $flops end]]} {
    set index [lsearch -exact [lmap flop $flops {first_stage $flop}] 0]
    if {$index < 0} {
      flow_fail "a chain of first synchronizer stages only"
    }
    set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
  }
  set previous $source
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$flop findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $top "[$flop getName]_scan"]
      $qn connect $previous
    }
  }
  if {[$sink getNet] ne "NULL"} {
    $sink disconnect
  }
  $sink connect $previous
}
