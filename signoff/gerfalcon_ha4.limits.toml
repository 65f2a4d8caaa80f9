# ------------------------------------------------------------------------------
# gerfalcon_ha4.limits.toml   top of the four-bank derivative, specification limits
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 18000                          # twice the four-bank top's estimate of 9,000

[limits]
ir_drop_pct = 2.5                      # top's share of the 3% per rail

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 0.9
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = ["clk_reg"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# ------------------------------------------------------------------------------
# Port budgets, functional mode
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["mesh_*"]
modes     = ["func"]
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name      = ["epoch_*"]
modes     = ["func"]
input_ns  = [0.0, 0.495]
output_ns = [0.0, 0.495]

[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# ------------------------------------------------------------------------------
# Port budgets, scan shift mode (same share of the 10 ns period)
# ------------------------------------------------------------------------------

[[timing.port]]
name       = ["mesh_*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["epoch_*"]
modes      = ["shift"]
input_pct  = [0.0, 55.0]
output_pct = [0.0, 55.0]

[[timing.port]]
name       = ["reg_*"]
modes      = ["shift"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

# ------------------------------------------------------------------------------
# Drivers and loads, every port and mode
# ------------------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ------------------------------------------------------------------------------
# Goals from the testbench
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_lookups_per_cycle"     # workload run, uniform addresses, four banks
min    = 2.5

[[goal]]
figure = "bench_max_latency_cycles"    # ingress flop to egress flop, no contention
max    = 12

[[goal]]
figure = "bench_max_latency_spread_cycles"   # every bank and port answers alike
max    = 0

# ------------------------------------------------------------------------------
# Outline of two pairs on the base spine
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"                # 262.548 x 279.18 um, 1,034 rows
max    = 73300
