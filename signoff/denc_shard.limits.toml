kind = "block"
kit = "asap7"
cells = 46000                      # ceiling: twice the 23,000-cell estimate

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% static drop per rail

[routing]
top_layer = "M6"                   # partition signals to M6; M8 and M9 carry power

[power]
macro_mw = { fakeram_256x64 = 2.0 }   # assumed draw of each SRAM macro

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# outline at the 53% starting utilization of the frozen RTL (97.0 x 122.9 um die)
[[goal]]
figure = "die_area_um2"
min = 11795
max = 12035
