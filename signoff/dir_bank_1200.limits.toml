# ------------------------------------------------------------------------------
# dir_bank_1200.limits.toml   directory bank, 1.2 GHz grade limits
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 60000                          # twice the bank estimate of 30,000

[limits]
ir_drop_pct = 0.5                      # bank's share of the 3% per rail

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

# Memory power at 1.11 GHz, scaled by 900/833 for the faster clock
[power.macro_mw]
fakeregfile_128x64 = 3.25
fakeram_256x64     = 4.33
fakeram7_256x32    = 2.71

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# ------------------------------------------------------------------------------
# Outline of the 1.11 GHz grade, kept for a drop-in
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"                # 89.1 x 120.42 um at 63% start utilization
max    = 10730
