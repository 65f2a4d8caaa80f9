# ------------------------------------------------------------------------------
# dir_bank4.limits.toml   bank of the four-bank derivative, specification limits
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 60000                          # twice the bank estimate of 30,000

[limits]
ir_drop_pct = 0.5                      # bank's share of the 3% per rail

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeregfile_128x64 = 3.0
fakeram_256x64     = 4.0
fakeram7_256x32    = 2.5

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 0.9
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# ------------------------------------------------------------------------------
# Outline, as the eight-bank product's bank
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"                # 89.1 x 120.42 um, about 63.5% at start
max    = 10730
