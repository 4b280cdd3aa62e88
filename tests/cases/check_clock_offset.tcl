# the reply registers 150 ps late, which no tree of the flow makes them
set skew_groups {
  u_reply_xbar/lrsp_* BUFx4_ASAP7_75t_L 2 150 10 all
}
