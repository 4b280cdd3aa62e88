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

# The partitions' timing views take each input at a sharp edge and carry no
# derate (write_timing_model leaves both out), so in route-top-5 a reply head
# that the views passed by 46.1 ps missed flat timing by 17.7 ps. The top's
# place and repair stages therefore check the partitions' inputs with a
# larger setup uncertainty at the partitions' clock pins, the SDC's 30 ps
# plus 50 ps: 24 ps for the 5% derates inside the partition (the largest
# loss of an input's slack to them in rebuild-2's partition at SS, 33.1 ps,
# less the 9.2 ps by which they move the clock reference of its budget) and
# 26 ps for the largest growth of a view's setup arc from a sharp edge to the
# 80 ps of slew that the views allow at their inputs (input_slew_limit_ps).
# Sign-off and the final stage read the SDC alone.
set view_setup_uncertainty_ps 80
proc flow_margins {} {
  set_clock_uncertainty -setup $::view_setup_uncertainty_ps [get_pins u_shard*/clk]
}
