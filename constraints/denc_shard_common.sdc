# clock, ideal until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# lane keys and codes
set keys [get_ports {key_valid key_data*}]
set_input_delay {*}$core -max 600 $keys
set_input_delay {*}$core -min 0 $keys

set codes [get_ports {lane_ready code_* hit_event miss_event}]
set_output_delay {*}$core -max 750 $codes
set_output_delay {*}$core -min 0 $codes

# lane requests and replies
set lane_requests [get_ports {lreq_valid lreq_shard* lreq_set* lreq_tag* lreq_pmt*}]
set_output_delay {*}$core -max 750 $lane_requests
set_output_delay {*}$core -min 0 $lane_requests

set lane_replies [get_ports {lreq_refused* lrsp_*}]
set_input_delay {*}$core -max 600 $lane_replies
set_input_delay {*}$core -min 0 $lane_replies

# shard requests and replies
set shard_requests [get_ports {sreq_valid sreq_lane* sreq_set* sreq_tag* sreq_pmt*}]
set_input_delay {*}$core -max 600 $shard_requests
set_input_delay {*}$core -min 0 $shard_requests

set shard_replies [get_ports {sreq_credit srsp_valid srsp_lane* srsp_code* srsp_first srsp_overflow srsp_pmt*}]
set_output_delay {*}$core -max 750 $shard_replies
set_output_delay {*}$core -min 0 $shard_replies

# reply arbiter copy
# the heads cross the spine from the farthest partition and arrive about
# 560 ps after the registers' clock (implementation plan, section Port budgets)
set heads [get_ports {srsp_head_valid* srsp_head_lane*}]
set_input_delay {*}$core -max 560 $heads
set_input_delay {*}$core -min 0 $heads

# reset, clear and shard number
set control [get_ports {rst_n clear_start shard_index*}]
set_input_delay {*}$core -max 600 $control
set_input_delay {*}$core -min 0 $control

set_output_delay {*}$core -max 750 [get_ports clear_busy]
set_output_delay {*}$core -min 0 [get_ports clear_busy]

# scan chains
set_input_delay {*}$core -max 600 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 750 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
