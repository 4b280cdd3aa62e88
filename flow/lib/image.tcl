read_db $::env(IN_DB)

# cells, macros and pins, without the supply grid
save_image -width 480 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE)
