# bad input: the partition floorplan with way 1 moved onto way 0
source flow/denc_shard/floorplan.tcl
[dict get $ways 1] setPlacementStatus PLACED
place_macro -macro_name [[dict get $ways 1] getName] -location [list [expr {$margin_x + 8.1}] $margin_south] -orientation R0 -allow_overlap
