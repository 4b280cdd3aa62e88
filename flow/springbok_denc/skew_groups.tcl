# pattern, delay cell, cells a leaf group, offset over the other registers'
# mean and its tolerance in ps at SS, and which leaf groups take the cells:
# all, or early, those whose registers come before the mean by more than the
# offset less its tolerance (implementation plan, section Clock trees)

# the top's clock script takes the groups as the value that source returns,
# so this set stays the last command of the file
set skew_groups {
  u_reply_xbar/lrsp_* BUFx4_ASAP7_75t_L 2 55 20 all
  g_lane*u_ingress/key_ready_* BUFx4_ASAP7_75t_L 1 25 20 early
}
