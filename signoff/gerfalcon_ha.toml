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

# The bank is the same layout at both grades; levels reads its run at this
# grade, so that each bank counts with its power at 900 ps.
[[macro]]
name   = "dir_bank"
lef    = "build/dir_bank/views/dir_bank.lef"
gds    = "build/dir_bank/final/dir_bank.gds"
lib    = { slow = "build/dir_bank/views/dir_bank_slow.lib", typical = "build/dir_bank/views/dir_bank_typical.lib", fast = "build/dir_bank/views/dir_bank_fast.lib" }
report = "build/signoff/dir_bank/report.json"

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
# Reserved bits
# ------------------------------------------------------------------------------

# The request word uses bits 39 to 0 and the response word bits 59 to 0
# (interface 3.1 and 3.2); the rest are reserved, ignored on input and
# driven low. Registers are word-aligned, and the write-data bits listed
# have no register bit behind them in any word of the map (interface 6.2).

[[allow]]
what   = "unread_input"
names  = ["mesh_req0_data[40]", "mesh_req0_data[41]", "mesh_req0_data[42]",
          "mesh_req0_data[43]", "mesh_req0_data[44]", "mesh_req0_data[45]",
          "mesh_req0_data[46]", "mesh_req0_data[47]", "mesh_req0_data[48]",
          "mesh_req0_data[49]", "mesh_req0_data[50]", "mesh_req0_data[51]",
          "mesh_req0_data[52]", "mesh_req0_data[53]", "mesh_req0_data[54]",
          "mesh_req0_data[55]", "mesh_req0_data[56]", "mesh_req0_data[57]",
          "mesh_req0_data[58]", "mesh_req0_data[59]", "mesh_req0_data[60]",
          "mesh_req0_data[61]", "mesh_req0_data[62]", "mesh_req0_data[63]",
          "mesh_req1_data[40]", "mesh_req1_data[41]", "mesh_req1_data[42]",
          "mesh_req1_data[43]", "mesh_req1_data[44]", "mesh_req1_data[45]",
          "mesh_req1_data[46]", "mesh_req1_data[47]", "mesh_req1_data[48]",
          "mesh_req1_data[49]", "mesh_req1_data[50]", "mesh_req1_data[51]",
          "mesh_req1_data[52]", "mesh_req1_data[53]", "mesh_req1_data[54]",
          "mesh_req1_data[55]", "mesh_req1_data[56]", "mesh_req1_data[57]",
          "mesh_req1_data[58]", "mesh_req1_data[59]", "mesh_req1_data[60]",
          "mesh_req1_data[61]", "mesh_req1_data[62]", "mesh_req1_data[63]",
          "mesh_req2_data[40]", "mesh_req2_data[41]", "mesh_req2_data[42]",
          "mesh_req2_data[43]", "mesh_req2_data[44]", "mesh_req2_data[45]",
          "mesh_req2_data[46]", "mesh_req2_data[47]", "mesh_req2_data[48]",
          "mesh_req2_data[49]", "mesh_req2_data[50]", "mesh_req2_data[51]",
          "mesh_req2_data[52]", "mesh_req2_data[53]", "mesh_req2_data[54]",
          "mesh_req2_data[55]", "mesh_req2_data[56]", "mesh_req2_data[57]",
          "mesh_req2_data[58]", "mesh_req2_data[59]", "mesh_req2_data[60]",
          "mesh_req2_data[61]", "mesh_req2_data[62]", "mesh_req2_data[63]",
          "mesh_req3_data[40]", "mesh_req3_data[41]", "mesh_req3_data[42]",
          "mesh_req3_data[43]", "mesh_req3_data[44]", "mesh_req3_data[45]",
          "mesh_req3_data[46]", "mesh_req3_data[47]", "mesh_req3_data[48]",
          "mesh_req3_data[49]", "mesh_req3_data[50]", "mesh_req3_data[51]",
          "mesh_req3_data[52]", "mesh_req3_data[53]", "mesh_req3_data[54]",
          "mesh_req3_data[55]", "mesh_req3_data[56]", "mesh_req3_data[57]",
          "mesh_req3_data[58]", "mesh_req3_data[59]", "mesh_req3_data[60]",
          "mesh_req3_data[61]", "mesh_req3_data[62]", "mesh_req3_data[63]"]
reason = "reserved bits 63 to 40 of each request word"

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[14]", "reg_wdata[15]",
          "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
          "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]",
          "reg_wdata[30]"]
reason = "byte-address bits of a word-aligned register port, and write-data bits that no register holds"

[[allow]]
what   = "constant_output"
names  = ["mesh_rsp0_data[60]", "mesh_rsp0_data[61]", "mesh_rsp0_data[62]",
          "mesh_rsp0_data[63]", "mesh_rsp1_data[60]", "mesh_rsp1_data[61]",
          "mesh_rsp1_data[62]", "mesh_rsp1_data[63]", "mesh_rsp2_data[60]",
          "mesh_rsp2_data[61]", "mesh_rsp2_data[62]", "mesh_rsp2_data[63]",
          "mesh_rsp3_data[60]", "mesh_rsp3_data[61]", "mesh_rsp3_data[62]",
          "mesh_rsp3_data[63]"]
reason = "reserved bits 63 to 60 of each response word, driven low"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "asynchronous resets, asserted at once and released through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr_block.acknowledge", "u_reg_port.request_level"]
reason = "request and acknowledge levels of the register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.held_address", "u_reg_port.held_wdata", "u_reg_port.held_write"]
reason = "held while the request is up; the core side takes them once its synchronized request has risen"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_block.read_data"]
to     = ["u_reg_port.reg_rdata"]
reason = "held while the acknowledge is up; the register side loads it once its synchronized acknowledge has risen"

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

# The pin table is written from the routed DEF by make pin-tables.
[[rebuilt]]
committed = "doc/gerfalcon_ha_pins.rst"
built     = "build/tables/gerfalcon_ha_pins.rst"

# The spare cell table is written from the routed DEF by make spare-tables.
[[rebuilt]]
committed = "doc/gerfalcon_ha_spares.rst"
built     = "build/tables/gerfalcon_ha_spares.rst"
