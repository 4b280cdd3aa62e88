# The spine's centre with the ECO's new cells highlighted. Highlighting needs
# the GUI, so this runs as: QT_QPA_PLATFORM=offscreen IN_DB=... IMAGE=...
#   openroad -gui -no_init -no_splash flow/springbok_denc/eco1_picture.tcl
read_db $::env(IN_DB)

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_request_xbar/eco1_cell_* [$inst getName]] ||
      [string match u_request_xbar/g_*.held_out* [$inst getName]] ||
      [string match u_request_xbar/g_*.wait_pmt* [$inst getName]] ||
      [string match u_request_xbar/g_*.picked* [$inst getName]] ||
      [string match u_request_xbar/g_*.retry_mask* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 0
  }
}
save_image -area {150 120 290 210} -width 360 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} $::env(IMAGE)
exit
