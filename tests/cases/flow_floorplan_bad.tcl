# bad input: the partition floorplan with way 0 left unflipped and clk on the south edge
source flow/denc_shard/floorplan.tcl
[dict get $ways 0] setPlacementStatus PLACED
place_macro -macro_name [[dict get $ways 0] getName] -location [list $margin_x $margin_south] -orientation R0 -allow_overlap
[dict get $ways 0] setPlacementStatus FIRM
place_pin -pin_name clk -layer M5 -location {40.044 0} -pin_size {0.024 0.192} -force_to_die_boundary
