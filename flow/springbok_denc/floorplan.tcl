set top [ord::get_db_block]
set dbu [$top getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270
set spine 60.0
set channel_limit 12.0
set halo 2.0

# partition origins on the site grid and on the M5 track pitch, so that
# their pins land on the top's tracks
set placement_pitch 0.432

proc snap {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# partitions by master, lane index from the instance name
set shards {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] ne "denc_shard"} {
    continue
  }
  if {![regexp {^u_shard([0-9])$} [$inst getName] -> lane]} {
    flow_fail "unexpected partition [$inst getName]"
  }
  dict set shards $lane $inst
}
if {[lsort -integer [dict keys $shards]] ne {0 1 2 3 4 5 6 7}} {
  flow_fail "expected partitions u_shard0 to u_shard7, found [dict keys $shards]"
}
set partition [[dict get $shards 0] getMaster]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]

# the widest channels that keep the partition origins on the placement pitch
set column_pitch [expr {floor(($partition_width + $channel_limit) / $placement_pitch) * $placement_pitch}]
set channel [expr {$column_pitch - $partition_width}]

# a margin of rows round the partitions, the spine between the rows
set margin 5.4
set die_margin 2.16
set west [snap [expr {$die_margin + $margin}] $placement_pitch]
set core_width [snap [expr {$west - $die_margin + 3 * $column_pitch + $partition_width + $margin}] $placement_pitch]
set spine_height [snap $spine $row_height]
set core_height [snap [expr {2 * $margin + 2 * $partition_height + $spine_height}] $row_height]
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]

puts "floorplan: partition [format %.3f $partition_width] x [format %.3f $partition_height] um,\
  channels [format %.3f $channel] um, spine [format %.2f $spine_height] um"
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um,\
  aspect [format %.2f [expr {$die_width / $die_height}]]"

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# lower row faces north, upper row is mirrored about x so it faces south
set lower [expr {$die_margin + $margin}]
set upper [expr {$lower + $partition_height + $spine_height}]
set spine_bottom [expr {$lower + $partition_height}]
set spine_top $upper
foreach lane {0 1 2 3 4 5 6 7} {
  set inst [dict get $shards $lane]
  set column [expr {$lane % 4}]
  set x [expr {$west + $column * $column_pitch}]
  if {$lane < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $lower] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $upper] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# keys west and codes east within the spine, lanes 0 to 3 in its lower half
set key_slots {}
set code_slots {}
foreach lane {0 1 2 3 4 5 6 7} {
  set low [expr {64 * $lane}]
  lappend key_slots {*}[port_bits [list "key_valid\[$lane\]"]]
  foreach bit [port_bits key_data] {
    regexp {\[([0-9]+)\]} $bit -> index
    if {$index >= $low && $index < $low + 64} {
      lappend key_slots $bit
    }
  }
  lappend key_slots {*}[port_bits [list "key_ready\[$lane\]"]] {} {}
  set low [expr {13 * $lane}]
  lappend code_slots {*}[port_bits [list "code_valid\[$lane\]"]]
  foreach bit [port_bits code_value] {
    regexp {\[([0-9]+)\]} $bit -> index
    if {$index >= $low && $index < $low + 13} {
      lappend code_slots $bit
    }
  }
  lappend code_slots {*}[port_bits [list "code_first\[$lane\]" "code_overflow\[$lane\]"]] {} {}
}
place_edge_pins west M4 $key_slots [expr {$spine_bottom + 1.0}] [expr {$spine_top - 1.0}]
place_edge_pins east M4 $code_slots [expr {$spine_bottom + 1.0}] [expr {$spine_top - 1.0}]

# apb north, clocks, resets and scan south, both at the middle
set middle [expr {$die_width / 2}]
set apb_slots [port_bits {psel penable pwrite paddr pwdata prdata pready pslverr}]
place_edge_pins north M5 $apb_slots [expr {$middle - 40}] [expr {$middle + 40}]
set test_slots [port_bits {scan_en test_mode scan_in scan_out}]
set clock_slots [port_bits {clk rst_n pclk presetn}]
place_edge_pins south M5 [concat $test_slots {{} {} {} {}} $clock_slots] \
  [expr {$middle - 20}] [expr {$middle + 20}]
