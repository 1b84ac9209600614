include = "signoff/tce_tile_lanes2_lp.limits.toml"
design = "designs/tce_tile_lanes2_lp.json"

[files]
synth = "build/tce_tile_lanes2_lp/synth.v"
def = "build/tce_tile_lanes2_lp/final.def"
gds = "build/tce_tile_lanes2_lp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tce_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tce_tile.sdc"]

# West pins, from the west neighbour's bus registers
[[timing.port]]
name = "in_w_*"
input_ns = [0.010, 0.52]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "res_w_*"
input_ns = [0.010, 0.52]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "scan_in*"
input_ns = [0.010, 0.52]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# East pins, to the east neighbour's bus registers
[[timing.port]]
name = "in_e_*"
output_ns = [-0.035, 0.50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "res_e_*"
output_ns = [-0.035, 0.50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "scan_out*"
output_ns = [-0.035, 0.50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# South pins, from the top's distribution strip
[[timing.port]]
name = "rst_n"
input_ns = [-0.025, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# In shift scan_en also carries the top's port budget and strip
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [-0.025, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [-0.025, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Scan is added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched in order of location after global placement"
