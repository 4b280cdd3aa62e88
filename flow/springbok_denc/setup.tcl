set design springbok_denc
set clock_period_ps 1000
set black_boxes {denc_shard}
set black_box_parameters {denc_shard CACHE_DEPTH}
set top_parameters {}

set keep_min_cost 400

set top_layer M7

# the partition enters as its abstract, one timing view a corner
set block_lefs [list $::env(SHARD_DIR)/denc_shard.lef]
set block_libs {$::env(SHARD_DIR)/denc_shard_[string tolower $corner].lib}

set place_density 0.62

# detailed routing took 16 ps from global route's slack in route-top-2, so
# setup is repaired to 10 ps at the clock tree and global route
set setup_margin 10

# the partitions' views give one arc an output for setup and hold, whose early
# path the netlists read 12 ps sooner, so hold is repaired with more margin
set hold_margin 20
