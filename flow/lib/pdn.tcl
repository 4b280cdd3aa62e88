source flow/lib/load.tcl

set_voltage_domain -name CORE -power VDD -ground VSS
source $::env(PDN)
pdngen
global_connect

check_supply {VDD VSS}

write_db $out_dir/4_pdn.odb
