# ------------------------------------------------------------------------------
# dir_bank4.toml   sign-off configuration of the four-bank derivative's bank
# ------------------------------------------------------------------------------

include = ["signoff/dir_bank4.limits.toml", "signoff/dir_bank4_sources.toml"]
design  = "designs/dir_bank4.json"

[files]
synth = "build/dir_bank4/synth/dir_bank4.v"
def   = "build/dir_bank4/final/dir_bank4.def"
gds   = "build/dir_bank4/final/dir_bank4.gds"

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
# Port budgets of the partition, one set for all four placed contexts
# ------------------------------------------------------------------------------

# As in the eight-bank product at 900 ps: 550 ps outside and 325 ps inside
# after 25 ps of uncertainty; in shift mode the same share of the 10 ns period.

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

# The bank-alone bench serves both bank counts; here it runs at four banks,
# where a tag has all 22 bits.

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
# the bank named in the top's floorplan settings, as the top's floorplan
# writes them. The committed copy must equal the one of the last build.

[[rebuilt]]
committed = "signoff/dir_bank4_sources.toml"
built     = "build/gerfalcon_ha4/results/dir_bank4_sources.toml"

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

# The pin table is written from the routed DEF by make pin-tables.
[[rebuilt]]
committed = "doc/dir_bank4_pins.rst"
built     = "build/tables/dir_bank4_pins.rst"

# The spare cell table is written from the routed DEF by make spare-tables.
[[rebuilt]]
committed = "doc/dir_bank4_spares.rst"
built     = "build/tables/dir_bank4_spares.rst"
