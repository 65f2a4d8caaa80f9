# ------------------------------------------------------------------------------
# dir_bank.toml   sign-off configuration of the directory bank
# ------------------------------------------------------------------------------

include = ["signoff/dir_bank.limits.toml", "signoff/dir_bank_sources.toml"]
design  = "designs/dir_bank.json"

[files]
synth = "build/dir_bank/synth/dir_bank.v"
def   = "build/dir_bank/final/dir_bank.def"
gds   = "build/dir_bank/final/dir_bank.gds"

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
# Port budgets of the partition, one set for all eight placed contexts
# ------------------------------------------------------------------------------

# 550 ps outside and 325 ps inside after 25 ps of uncertainty; in shift mode
# the same share of the 10 ns period.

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
lib   = { slow = "build/macros/slow/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "build/macros/fast/fakeregfile_128x64.lib" }
model = ["model/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
lib   = { slow = "build/macros/slow/fakeram_256x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", fast = "build/macros/fast/fakeram_256x64.lib" }
model = ["model/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
lib   = { slow = "build/macros/slow/fakeram7_256x32.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib", fast = "build/macros/fast/fakeram7_256x32.lib" }
model = ["model/macros/fakeram7_256x32.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Bench of the bank alone
# ------------------------------------------------------------------------------

# Run here at eight banks, where the two lines differ in the top tag bit. The
# mutant check reads the RTL without the bench's defines, so the four-bank
# build of review finding R6 runs as the project's own check, make sim-r6.

[[extra_bench]]
top      = "dir_bank_r6_tb"
files    = ["model/macros/fakeregfile_128x64.sv", "model/macros/fakeram_256x64.sv",
            "model/macros/fakeram7_256x32.sv", "model/cells/ICGx1_ASAP7_75t_R.sv",
            "tb/dir_bank_r6_tb.sv"]
plusargs = ["+test=r6"]

# ------------------------------------------------------------------------------
# Supply feed
# ------------------------------------------------------------------------------

# The bank's IR run is fed where the top's M6 straps cross the M5 straps of
# u_bank_6, as the top's floorplan writes them. Of the four pairs' feeds,
# that of pair 3 gave the largest drop. The committed copy must equal the
# one of the last build.

[[rebuilt]]
committed = "signoff/dir_bank_sources.toml"
built     = "build/gerfalcon_ha/results/dir_bank_sources.toml"

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

# The pin table is written from the routed DEF by make pin-tables.
[[rebuilt]]
committed = "doc/dir_bank_pins.rst"
built     = "build/tables/dir_bank_pins.rst"

# The spare cell table is written from the routed DEF by make spare-tables.
[[rebuilt]]
committed = "doc/dir_bank_spares.rst"
built     = "build/tables/dir_bank_spares.rst"
