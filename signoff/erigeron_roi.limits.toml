# ----------------------------------------------------------------------------
# erigeron_roi.limits.toml    specification limits for erigeron_roi
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                     # twice the planned 50,000 cells

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64    = 4.0            # estimate per 256x64 feature bank
fakeregfile_64x64 = 2.0            # estimate per 64x64 register file

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name       = ["rpn_*"]
modes      = ["func"]
input_ns   = [0.0, 0.400]
output_ns  = [0.0, 0.400]

[[timing.port]]
name       = ["fill_*"]
modes      = ["func"]
input_ns   = [0.0, 0.450]
output_ns  = [0.0, 0.450]

[[timing.port]]
name       = ["pool_*"]
modes      = ["func"]
input_ns   = [0.0, 0.500]
output_ns  = [0.0, 0.500]

[[timing.port]]
name       = ["ring_*"]
modes      = ["func"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["*"]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 5.0

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# One bin every 2 cycles per channel group at 8 channels a slot, 4 at 4
[[goal]]
figure = "bin_rate_product"
value  = "bench_cycles_per_bin * bench_slot_channels"
max    = 16.0

# Outline fixed at RTL freeze: 54% utilization, 2:1 core, die 264.816 x 134.460 um
[[goal]]
figure = "die_area_um2"
max    = 35608.0
