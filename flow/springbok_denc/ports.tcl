# The egress registers drive the code ports straight, with half the period
# for the output budget. Placed by timing alone they stayed beside the reply
# crossbar in the middle of the spine, up to 220 um of wire from their pins
# on the east edge, and code_value[3] missed by 16.1 ps in route-top-2. Each
# one moves with the inverters and buffers between it and its port to the
# port's height, 3 um inside the core's east edge; the path into it then has
# the whole period for that wire.
set egress_block [ord::get_db_block]
set dbu [$egress_block getDbUnitsPerMicron]
set egress_x [expr {[[$egress_block getCoreArea] xMax] - 3 * $dbu}]
set egress_moved 0
foreach bterm [$egress_block getBTerms] {
  if {![string match code_* [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set net [$bterm getNet]
  set cells {}
  set register ""
  while {$net ne "NULL" && [llength $cells] < 12} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend cells $inst
    if {[string match SDFH* $master]} {
      set register $inst
      break
    }
    if {![regexp {^(INV|BUF)} $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  if {$register eq ""} {
    flow_fail "no register drives [$bterm getName] through inverters or buffers: [lmap inst $cells {[$inst getMaster] getName}]"
  }
  foreach inst $cells {
    $inst setLocation $egress_x $y
    $inst setPlacementStatus PLACED
  }
  incr egress_moved
}
if {$egress_moved != 128} {
  flow_fail "moved $egress_moved egress registers, the code ports are 128"
}
puts "ports: $egress_moved egress registers beside their code ports"
