include = ["signoff/tce_top_eco1.limits.toml", "signoff/tce_top.bumps.toml"]
design = "designs/tce_top_eco1.json"

[files]
synth = "build/tce_top_eco1/synth.v"
def = "build/tce_top_eco1/final.def"
gds = "build/tce_top_eco1/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tce_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tce_top.sdc"]

# Hardened encoder tile, from the tile's own flow
[[macro]]
name = "tce_tile"
lef = "build/tce_tile/views/tce_tile.lef"
gds = "build/tce_tile/final.gds"
report = "build/signoff/tile_full/report.json"
lib = { slow = "build/tce_tile/views/tce_tile_ss.lib", fast = "build/tce_tile/views/tce_tile_ff.lib", typical = "build/tce_tile/views/tce_tile_tt.lib" }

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

# Release 1.0 routed top, which the output drain patch changes only in the stream reader
# The ECO removes the reader's spare register with its dead cones and adds the
# FIFO's flops and gates; the repair resizes some reader gates, which may shift
# by a site. Outside the reader it removes the ten buffers that fed only dead
# gates (the ECO stage's log lists them). The clock leaves keep their buffers
# and places and change only in their reader sinks.
[frozen]
start = "build/tce_top/detail_route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_reader.*", "u_reader/*", "hold3092", "hold3093", "load_slew3494", "load_slew3500", "load_slew3501",
  "rebuffer1082", "rebuffer18", "rebuffer19", "rebuffer2289", "u_reset_branch_east/load_slew2182",
  "u_reset_branch_east.load_slew2182"]
reason = "the output drain patch replaces the stream reader's spare register by a three-entry FIFO"

# Drain of a full output buffer with m_axis_tready high, from the engine bench's
# narrow_stall run: 512 cycles, two for each of the 8 blocks that the collector
# writes in the window, and a fill of 4 edges
[[goal]]
figure = "bench_drain_cycles"
max = 532.0

# Size of the change, from the patch: 1,897 cells of the new stream reader logic
# and up to about 1,500 buffers of its repair added, 154 flops with their dead
# cones and buffers removed, a few resized reader gates shifted by a site, and
# the nets of both routed again
[[goal]]
figure = "cells_added"
max = 3500

[[goal]]
figure = "cells_removed"
max = 1200

[[goal]]
figure = "cells_moved"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 5000
