kind = "block"
kit = "asap7"

# twice the tile estimate of 24,000 cells
cells = 48000

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# tile share of the 3% static drop
[limits]
ir_drop_pct = 0.5

# M7 and above belong to the top
[routing]
top_layer = "M6"
top_supply_layer = "M6"
