# Encoder tile of the two-lane derivative (LANES = 2) in its 1.1 GHz speed grade,
# hardened once and placed eight times
kind = "block"
kit = "asap7"

# Twice the 24,000-cell estimate, which the requirements give for two lanes
cells = 48000

# Tile share of the 3% static drop per rail
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline of the grade's freeze, from 58% starting utilization, about 1:3:
# 57.888 x 172.800 um, at most
[[goal]]
figure = "die_area_um2"
max = 10004.0
