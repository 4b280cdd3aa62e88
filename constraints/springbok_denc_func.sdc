set clk_period 1000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# functional mode, scan enable and test mode low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# scan ports carry the key and code budgets
set scan_input_delay 450
set scan_output_delay 500

source [file join [file dirname [info script]] springbok_denc_common.sdc]
