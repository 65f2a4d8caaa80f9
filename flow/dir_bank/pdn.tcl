# ------------------------------------------------------------------------------
# pdn.tcl   bank power grid, M1 and M2 rails with M5 straps
# ------------------------------------------------------------------------------

# The M5 straps run over the whole outline, memories included, and are the
# bank's supply pins. The top's M6 and M7 straps land on them.

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------------------

define_pdn_grid -name bank -voltage_domains CORE -pins M5

add_pdn_stripe -grid bank -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -followpins
# At 5.4 um the memory clock buffers, which sit at the ends of the channel
# rows, dropped 8 mV through the M1 and M2 rails to the nearest strap.
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 \
    -offset 0.3 -extend_to_boundary

add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# The memories' supply pins are M4 bars across their full width, which the
# M5 straps cross.
define_pdn_grid -name memories -voltage_domains CORE -macro \
    -cells {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} \
    -halo {1.0 1.0 1.0 1.0}

add_pdn_connect -grid memories -layers {M4 M5}
