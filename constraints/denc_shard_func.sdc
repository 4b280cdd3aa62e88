create_clock -name clk -period 1000 [get_ports clk]

# functional mode, scan enable and test mode low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] denc_shard_common.sdc]
