# Encoder tile of the two-lane derivative (LANES = 2) after its power recovery,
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
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# The derivative's outline, 57.456 x 170.640 um, at most
[[goal]]
figure = "die_area_um2"
max = 9805.0

# The derivative's 7.865 mW at TT on the first run of the tile bench, less 10%
[[goal]]
figure = "power_mw"
max = 7.07
