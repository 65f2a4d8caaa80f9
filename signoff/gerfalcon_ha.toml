# ------------------------------------------------------------------------------
# gerfalcon_ha.toml   sign-off configuration of the top level
# ------------------------------------------------------------------------------

include  = ["signoff/gerfalcon_ha.limits.toml", "signoff/gerfalcon_ha_bumps.toml"]
design   = "designs/gerfalcon_ha.json"
patience = 3

[files]
synth = "build/gerfalcon_ha/synth/gerfalcon_ha.v"
def   = "build/gerfalcon_ha/final/gerfalcon_ha.def"
gds   = "build/gerfalcon_ha/final/gerfalcon_ha.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gerfalcon_ha.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gerfalcon_ha_shift.sdc"]

# ------------------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------------------

# The chains' ports take the mesh share of the period in shift mode. In
# functional mode scan_en is a quasi-static input that reaches every scan
# flop within the cycle; its 90 ps outside covers the tester's pad.

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name     = ["scan_en"]
modes    = ["func"]
input_ns = [0.0, 0.09]

# ------------------------------------------------------------------------------
# Hardened bank and memories
# ------------------------------------------------------------------------------

[[macro]]
name = "dir_bank"
lef  = "build/dir_bank/views/dir_bank.lef"
gds  = "build/dir_bank/final/dir_bank.gds"
lib  = { slow = "build/dir_bank/views/dir_bank_slow.lib", typical = "build/dir_bank/views/dir_bank_typical.lib", fast = "build/dir_bank/views/dir_bank_fast.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.sv"]

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "asynchronous resets, asserted at once and released through two-flop synchronizers"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Generated files
# ------------------------------------------------------------------------------

# The bump pads, as power.sources, are written by the floorplan's grid step.
# The committed copy must equal the one of the last build.
[[rebuilt]]
committed = "signoff/gerfalcon_ha_bumps.toml"
built     = "build/gerfalcon_ha/results/bumps.toml"
