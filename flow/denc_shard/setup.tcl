set design denc_shard
set clock_period_ps 1000
set black_boxes {}
set black_box_parameters {}
set top_parameters [list CACHE_DEPTH $::env(CACHE_DEPTH)]

# modules under this estimated gate count are flattened into their parent
set keep_min_cost 400

set top_layer M6

set block_lefs {}
set block_libs {}

set place_density 0.62

# detailed routing took 25 ps from global route's slack in route-3, so setup
# is repaired to 15 ps at the clock tree and global route
set setup_margin 15
