# Engine top after the metal-only change of the configuration packet on the
# spare-cell base, held to the same limits as the base
kind = "block"
kit = "asap7"

# Twice the 12,000-cell estimate of the top's own logic
cells = 24000

# Top share of the 3% static drop per rail
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Assumed power of each SRAM macro
[power]
macro_mw.fakeram_256x128 = 6.0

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

# West input stream, tready included
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# East output stream, tready included
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# One block per 32 cycles (500 Mtexel/s) at LANES = 2, from the workload run of the top bench
[[goal]]
figure = "bench_cycles_per_block"
max = 32.0

# The derivative's outline, 624.564 x 179.820 um, at most
[[goal]]
figure = "die_area_um2"
max = 112310.0

# The derivative's 123.156 mW at TT on the engine workload, less 10% of its
# eight tiles and its own cells (70.2 mW), the SRAMs' 52.9 mW unchanged
[[goal]]
figure = "power_mw"
max = 116.1
