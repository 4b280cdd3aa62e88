source flow/lib/load.tcl

read_verilog $::env(IN_NETLIST)
link_design $design

set db [ord::get_db]
set top [ord::get_db_block]
set scan_enable [$top findNet scan_en]
if {$scan_enable eq "NULL"} {
  flow_fail "no scan_en net in $design"
}

# scan_replace crashes on this kit, so each flop is rebuilt on its scan
# twin by hand, SDFHxN having the same D, CLK and QN as DFFHQNxN. SI shares
# the D net until the chains are stitched after global placement, which
# adds no cell and no path.
set swapped 0
foreach inst [$top getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}_plain
  set twin [odb::dbInst_create $top $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  if {[dict get $nets D] eq "NULL"} {
    flow_fail "flop $name has no D net"
  }
  [$twin findITerm SI] connect [dict get $nets D]
  odb::dbInst_destroy $inst
  incr swapped
}

# clock gates pass the clock in shift: the RTL ties their test enable to scan_en
set gates 0
foreach inst [$top getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      flow_fail "clock gate [$inst getName] has no SE on scan_en"
    }
    incr gates
  }
}

# drop tie cells that the gate enables left without a load
foreach inst [$top getInsts] {
  if {![regexp {^TIE(LO|HI)x} [[$inst getMaster] getName] -> kind]} {
    continue
  }
  set net [[$inst findITerm [string index $kind 0]] getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

set plain 0
foreach inst [$top getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0} {
  flow_fail "$plain flops have no scan twin"
}
puts "scan: $swapped flops on scan twins, $gates clock gates with SE on scan_en"

write_db $out_dir/2_scan.odb
write_verilog $out_dir/2_scan.v
