include = "signoff/tce_top.limits.toml"
design = "designs/tce_top.json"

[files]
synth = "build/tce_top/synth.v"
def = "build/tce_top/final.def"
gds = "build/tce_top/final.gds"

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
modes = ["func"]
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

# Bump positions on M9, one VDD and one VSS column a tile pitch apart, as the
# top's power grid script writes them
[power]
sources.VDD = [["M9", 34.360, 22.140], ["M9", 34.360, 65.340], ["M9", 34.360, 108.540], ["M9", 34.360, 151.740], ["M9", 120.760, 22.140], ["M9", 120.760, 65.340], ["M9", 120.760, 108.540], ["M9", 120.760, 151.740], ["M9", 207.160, 22.140], ["M9", 207.160, 65.340], ["M9", 207.160, 108.540], ["M9", 207.160, 151.740], ["M9", 293.560, 22.140], ["M9", 293.560, 65.340], ["M9", 293.560, 108.540], ["M9", 293.560, 151.740], ["M9", 379.960, 22.140], ["M9", 379.960, 65.340], ["M9", 379.960, 108.540], ["M9", 379.960, 151.740], ["M9", 466.360, 22.140], ["M9", 466.360, 65.340], ["M9", 466.360, 108.540], ["M9", 466.360, 151.740], ["M9", 552.760, 22.140], ["M9", 552.760, 65.340], ["M9", 552.760, 108.540], ["M9", 552.760, 151.740]]
sources.VSS = [["M9", 74.960, 22.140], ["M9", 74.960, 65.340], ["M9", 74.960, 108.540], ["M9", 74.960, 151.740], ["M9", 161.360, 22.140], ["M9", 161.360, 65.340], ["M9", 161.360, 108.540], ["M9", 161.360, 151.740], ["M9", 247.760, 22.140], ["M9", 247.760, 65.340], ["M9", 247.760, 108.540], ["M9", 247.760, 151.740], ["M9", 334.160, 22.140], ["M9", 334.160, 65.340], ["M9", 334.160, 108.540], ["M9", 334.160, 151.740], ["M9", 420.560, 22.140], ["M9", 420.560, 65.340], ["M9", 420.560, 108.540], ["M9", 420.560, 151.740], ["M9", 506.960, 22.140], ["M9", 506.960, 65.340], ["M9", 506.960, 108.540], ["M9", 506.960, 151.740], ["M9", 593.360, 22.140], ["M9", 593.360, 65.340], ["M9", 593.360, 108.540], ["M9", 593.360, 151.740]]
