kind = "block"
kit = "asap7"
cells = 28000                      # ceiling: twice the 14,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 2.0                  # the top grid's share of the 3% static drop per rail

[routing]
top_layer = "M7"                   # top-level signals to M7; M8 and M9 carry power

# clocks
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
name = ["pclk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# key interface, west edge
[[timing.port]]
name = ["key_valid", "key_data", "key_ready"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# code interface, east edge
[[timing.port]]
name = ["code_valid", "code_value", "code_first", "code_overflow"]
modes = ["func"]
output_ns = [0.0, 0.5]

# apb, north edge
[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_hit_keys_per_cycle"
min = 8.0

[[goal]]
figure = "bench_miss_keys_per_cycle"
min = 4.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 7

[[goal]]
figure = "bench_miss_latency_cycles"
max = 18

# outline from the partitions, 12 um channels and the spine (438.9 x 321.0 um die)
[[goal]]
figure = "die_area_um2"
min = 139500
max = 142300
