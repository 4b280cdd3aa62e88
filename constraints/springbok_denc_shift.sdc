set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# shift mode, scan enable high and reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set scan_input_delay 4000
set scan_output_delay 4000

source [file join [file dirname [info script]] springbok_denc_common.sdc]
