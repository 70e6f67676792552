kind = "block"
kit = "asap7"

# twice the top estimate of 17,000 cells, tiles excluded
cells = 34000

# crossings and reset inputs
[timing]
max_delay_ns = 1.176

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# fabric clock, asynchronous to clk
[[timing.clock]]
name = ["fclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["fclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# issue channel ready, returned with the status budget
[[timing.port]]
name = ["iss_ready"]
modes = ["func"]
output_ns = [0.0, 0.53]

# operations and scalars
[[timing.port]]
name = ["iss_*"]
modes = ["func"]
input_ns = [0.0, 0.47]

# load return
[[timing.port]]
name = ["ld_*"]
modes = ["func"]
input_ns = [0.0, 0.59]

# store data
[[timing.port]]
name = ["st_*"]
modes = ["func"]
output_ns = [0.0, 0.47]

# predicate count and status
[[timing.port]]
name = ["sts_*"]
modes = ["func"]
output_ns = [0.0, 0.53]

# ahb-lite
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# top share of the 3% static drop
[limits]
ir_drop_pct = 2.5

# M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained throughput, from the FIGURE lines lanes, alu_ops_per_cycle and int8_macs_per_cycle
[[goal]]
figure = "bench_alu_ops_per_cycle"
min = 1.0

[[goal]]
figure = "int8_macs_per_lane_cycle"
value = "bench_int8_macs_per_cycle / bench_lanes"
min = 4.0

# 16 lanes, or 12 if synthesis comes in over
[[goal]]
figure = "bench_lanes"
min = 12.0
max = 16.0

[[goal]]
figure = "lanes_between_planned_sizes"
value = "(bench_lanes - 12) * (16 - bench_lanes)"
max = 0.0
