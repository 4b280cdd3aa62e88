# clocks, ideal until the tree is built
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
set apb [at_mean_arrival pclk]

# keys, west edge
set keys [get_ports {key_valid* key_data*}]
set_input_delay {*}$core -max 450 $keys
set_input_delay {*}$core -min 0 $keys

set_output_delay {*}$core -max 450 [get_ports key_ready*]
set_output_delay {*}$core -min 0 [get_ports key_ready*]

# codes, east edge
set codes [get_ports {code_valid* code_value* code_first* code_overflow*}]
set_output_delay {*}$core -max 500 $codes
set_output_delay {*}$core -min 0 $codes

# apb, north edge
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs

set apb_outputs [get_ports {prdata* pready pslverr}]
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan chains, south edge
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $scan_input_delay $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $scan_output_delay $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# chain 16 holds the pclk registers
set_input_delay {*}$apb -max $scan_input_delay [get_ports {scan_in[16]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb -max $scan_output_delay [get_ports {scan_out[16]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[16]}]

# resets, south edge
# a zero delay keeps each synchronizer's first stage a constrained endpoint, and the bounds below replace the timing
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]

# rst_n is asynchronous and reaches the core only through its synchronizer or the test_mode bypass, so one clk period bounds it
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# the synchronizer samples rst_n at any phase, so it has no hold check
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous and reaches the apb domain only through its synchronizer or the test_mode bypass, so one pclk period bounds it
set_max_delay -ignore_clock_latency -from [get_ports presetn] 10000
# the synchronizer samples presetn at any phase, so it has no hold check
set_false_path -hold -from [get_ports presetn]

# clk to pclk
# acks and the busy level end in two-flop synchronizers. The snapshot changes only at the edge at which its ack rises, a core reset included, and the register file loads it only once the synchronized ack is high, so one clk period bounds them
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $clk_period
# the clocks have no fixed phase, so these paths have no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# pclk to clk
# the enable level and the requests end in two-flop synchronizers, so one clk period bounds them
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
# the clocks have no fixed phase, so these paths have no hold check
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
