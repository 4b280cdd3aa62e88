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

# The views are written at a sharp input edge, and each data input of theirs
# takes at most this slew, which the top's repairs and sign-off then hold it
# to (flow/lib/abstract.tcl). The kit's cells allow 320 ps, and in route-top-5
# the top delivered up to 408 ps to partition inputs, where no limit stood.
set input_slew_limit_ps 80

# The partition's routed ECO repairs as it did in rebuild-2 and rebuild-3,
# with the nets that it creates unestimated, since that record ends clean at
# every corner after one round (setup +4.8 ps, hold +19.6 and +8.3 ps) and
# the level signs off; the top estimates them (flow/lib/eco_route.tcl)
set eco_estimate_new_nets 0
