# Every signal net loses its wires and the router takes them all from their
# guides, as in the release's own ECO round (flow/lib/eco_route.tcl): the
# changed nets' guides are new, the others' come from the same global route.
# Returns the number of nets.
proc route_from_guides {drc_report} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco1: $count nets routed from their guides"
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  return $count
}
