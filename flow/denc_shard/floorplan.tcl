set top [ord::get_db_block]
set dbu [$top getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270
set utilization 0.53
set channel 12.0
set halo 2.0

# die margins on the site and row grid, the south one also putting the
# macro pins on M4 tracks
set margin_x 0.432
set margin_south 2.160
set margin_north 0.540

proc snap {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# macros by master, way index from the wrapper path
set ways {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  if {![regexp {way[^0-9/]*([0-9]+)} [$inst getName] -> way]} {
    flow_fail "no way index in [$inst getName]"
  }
  dict set ways $way $inst
}
if {[lsort -integer [dict keys $ways]] ne {0 1 2 3}} {
  flow_fail "expected fakeram_256x64 ways 0 to 3, found [dict keys $ways]"
}
set macro [[dict get $ways 0] getMaster]
set macro_width [expr {double([$macro getWidth]) / $dbu}]

# core size from the scan netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$top getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# the outline follows the top: four partitions and three 12 um channels
# across, two rows and the 60 um spine up, make a 1.4:1 top at a partition
# core of about 1.25:1 (height to width)
set aspect 1.25
set pair_pitch [snap [expr {$macro_width + $channel}] $site_width]
set row_width [expr {2 * $pair_pitch + $macro_width + $macro_width}]
set core_width [snap [expr {max(sqrt($core_area / $aspect), $row_width)}] $site_width]
set core_height [snap [expr {$core_area / $core_width}] $row_height]

puts "floorplan: cells [format %.0f $cell_area] um2 + macros [format %.0f $macro_area] um2\
  at [expr {$utilization * 100}]% = core [format %.0f $core_area] um2"
puts "floorplan: width sqrt([format %.0f $core_area] / $aspect) = [format %.3f $core_width] um,\
  macro row needs [format %.3f $row_width] um"
puts "floorplan: height [format %.0f $core_area] / [format %.3f $core_width]\
  = [format %.3f $core_height] um"

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + $margin_south + $margin_north}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_south [expr {$margin_x + $core_width}] [expr {$margin_south + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# macro row along the south edge, the pins of each pair facing across its
# channel, the outer ways flush with the core corners
set west $margin_x
set east [expr {$margin_x + $core_width - [snap $macro_width $site_width]}]
set columns [list 0 $west MY 1 [expr {$west + $pair_pitch}] R0 \
                  2 [expr {$east - $pair_pitch}] MY 3 $east R0]
foreach {way x orient} $columns {
  set inst [dict get $ways $way]
  place_macro -macro_name [$inst getName] -location [list $x $margin_south] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
puts "floorplan: channels [format %.3f [expr {$pair_pitch - $macro_width}]] um,\
  [format %.3f [expr {$east - $pair_pitch - $west - $pair_pitch - $macro_width}]] um between the pairs"

# signal pins on the spine edge, grouped in data-flow order, four empty
# slots between groups
set pin_groups {
  {key_valid key_data lane_ready}
  {code_valid code_value code_first code_overflow hit_event miss_event}
  {lreq_valid lreq_shard lreq_set lreq_tag lreq_pmt lreq_refused lreq_refused_shard lreq_refused_pmt}
  {lrsp_valid lrsp_code lrsp_first lrsp_overflow lrsp_pmt}
  {sreq_valid sreq_lane sreq_set sreq_tag sreq_pmt sreq_credit}
  {srsp_valid srsp_lane srsp_code srsp_first srsp_overflow srsp_pmt srsp_head_valid srsp_head_lane}
  {clear_start clear_busy}
  {shard_index scan_en test_mode scan_in scan_out}
  {clk rst_n}
}
set slots {}
foreach group $pin_groups {
  if {$slots ne {}} {
    lappend slots {} {} {} {}
  }
  lappend slots {*}[port_bits $group]
}
set pin_count [llength [lsearch -all -inline -not -exact $slots {}]]
if {$pin_count != [llength [$top getBTerms]]} {
  flow_fail "[expr {[llength [$top getBTerms]] - $pin_count}] ports are in no pin group"
}
place_edge_pins north M5 $slots 2.0 [expr {$die_width - 2.0}]
puts "floorplan: $pin_count pins on the north edge, M5"
