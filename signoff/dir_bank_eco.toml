# ------------------------------------------------------------------------------
# dir_bank_eco.toml   sign-off of the bank's metal-only patch
# ------------------------------------------------------------------------------

include = ["signoff/dir_bank.limits.toml", "signoff/dir_bank_sources.toml"]
design  = "designs/dir_bank_eco.json"

[files]
synth = "build/dir_bank_eco/synth/dir_bank.v"
def   = "build/dir_bank_eco/final/dir_bank.def"
gds   = "build/dir_bank_eco/final/dir_bank.gds"

# ------------------------------------------------------------------------------
# Start of the patch
# ------------------------------------------------------------------------------

# The patch moves wires and vias on every routing layer of the bank, M1 to
# M5, because the touched nets' old wiring runs there. The layers above M5
# carry nothing of the bank and must stay empty.
[frozen]
start  = "build/dir_bank/final/dir_bank.def"
keep   = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9"]
reason = "metal-only patch on the spare cells of release 1.1"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The patch touches 15 nets: the two clusters' tie nets, six base nets that
# gain or lose pins and seven new nets.
[[goal]]
figure = "nets_rerouted"
max    = 15

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dir_bank.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dir_bank_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets of the partition, as in the base
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["req_*", "ctl_*", "rsp_*", "sts_*", "rst_core_n", "scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name       = ["req_*", "ctl_*", "rsp_*", "sts_*", "rst_core_n", "scan_*"]
modes      = ["shift"]
input_pct  = [0.0, 61.1]
output_pct = [0.0, 61.1]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/eco/source/model/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["build/eco/source/model/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["build/eco/source/model/macros/fakeram7_256x32.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The patch's flop is a spare, which is in no chain, as in the base.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Bench of the bank alone, on the patched copy
# ------------------------------------------------------------------------------

[[extra_bench]]
top      = "dir_bank_r6_tb"
files    = ["build/eco/source/model/macros/fakeregfile_128x64.sv", "build/eco/source/model/macros/fakeram_256x64.sv",
            "build/eco/source/model/macros/fakeram7_256x32.sv", "build/eco/source/model/cells/ICGx1_ASAP7_75t_R.sv",
            "build/eco/source/tb/dir_bank_r6_tb.sv"]
plusargs = ["+test=r6"]

# ------------------------------------------------------------------------------
# Generated files
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "signoff/dir_bank_sources.toml"
built     = "build/gerfalcon_ha/results/dir_bank_sources.toml"

# The pin table of the patched layout, which must list the base's pins
[[rebuilt]]
committed = "doc/dir_bank_eco_pins.rst"
built     = "build/tables/dir_bank_eco_pins.rst"

# The spare table of the patched layout marks the used cells.
[[rebuilt]]
committed = "doc/dir_bank_eco_spares.rst"
built     = "build/tables/dir_bank_eco_spares.rst"
