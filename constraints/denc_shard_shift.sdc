create_clock -name clk -period 10000 [get_ports clk]

# shift mode, scan enable and test mode high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] denc_shard_common.sdc]
