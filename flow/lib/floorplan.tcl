source flow/lib/load.tcl
source flow/lib/pins.tcl

source $::env(FLOORPLAN)

# taps at the kit's distance, rows cut around the macros for their halo
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

check_macros
check_pins
check_supply {}
report_design_area

write_db $out_dir/3_floorplan.odb
