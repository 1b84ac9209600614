include = ["signoff/tce_top_lanes2_lp_eco2.limits.toml", "signoff/tce_top_lanes2_lp.bumps.toml"]
design = "designs/tce_top_lanes2_lp_eco2.json"

[files]
synth = "build/tce_top_lanes2_lp_eco2/synth.v"
def = "build/tce_top_lanes2_lp_eco2/final.def"
gds = "build/tce_top_lanes2_lp_eco2/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tce_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tce_top.sdc"]

# Hardened encoder tile, from the tile's own flow
[[macro]]
name = "tce_tile"
lef = "build/tce_tile_lanes2_lp/views/tce_tile.lef"
gds = "build/tce_tile_lanes2_lp/final.gds"
report = "build/signoff/tile_lanes2_lp_full/report.json"
lib = { slow = "build/tce_tile_lanes2_lp/views/tce_tile_ss.lib", fast = "build/tce_tile_lanes2_lp/views/tce_tile_ff.lib", typical = "build/tce_tile_lanes2_lp/views/tce_tile_tt.lib" }

# Project model with plain writes; the platform's ORs each write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

# Asynchronous reset request into the two-stage synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func", "shift"]
reason = "rst_n comes from the SoC's reset controller, asynchronous to clk"

# Scan is added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched in order of location after global placement"

# Scan and test ports, timed like the stream ports beside them
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Stream ports in the shift mode keep their functional budgets
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Drain of a full output buffer with m_axis_tready high, from the engine bench's
# narrow_stall run, over the derivative's window of the 512 held blocks and the
# first round of 8 results: 532 as at one lane, and one cycle for each of the 2
# second-round writes that take a read slot of the window
[[goal]]
figure = "bench_drain_cycles"
max = 534.0

# The spare cells' routed base, which the change alters in metal only
# The supply mesh above the signal layers is frozen with the base layers.
[frozen]
start = "build/tce_top_lanes2_lp_spares/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the version field is made on spare cells of the base in metal only"

# Size of the change: nothing but wiring, on the nets whose pins change and
# those that the router moves aside for them. The stage routes 33 nets again,
# and the bound leaves room for the router's neighbours two times over.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100
