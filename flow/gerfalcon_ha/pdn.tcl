# ------------------------------------------------------------------------------
# pdn.tcl   top power grid, M1 to M9, fed from the bump array
# ------------------------------------------------------------------------------

# The spine and the south strip get M1 and M2 rails and M5 straps like the
# bank. M6 and M7 straps run over the whole die and land on the banks' M5
# straps, which are the banks' supply pins. M8 and M9 carry the current
# down from the bumps. The TSV field has no rows, so no rail crosses it.

# The first M5 strap stands 1.2 um in from the west edge. At 0.3 um the M4
# pads of its via stacks broke end-of-line spacing to the register port's
# M4 pins.

source [file join [file dirname [info script]] geometry.tcl]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard-cell and upper grid
# ------------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 1.2
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4  -offset 1.2
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.4

# Each M9 strap is centred under a column of bumps of its own rail, VDD
# first. Both layers run to the die edge, or their ends would be trimmed back
# to the last via, short of the outer bumps.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 8.4  -pitch 20.0 -offset 5.0 \
    -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 18.4 -pitch 40.0 \
    -offset $bump_x0 -starts_with POWER -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# The default via arrays between these straps break the cut spacing of V6
# and V8, so the cuts are spread.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------------------

# The top's M6 straps cross each bank's M5 supply pins and are joined to them
# wherever they cross.
define_pdn_grid -name banks -voltage_domains CORE -macro \
    -cells [$bank_master getName] -halo {0 0 0 0}

add_pdn_connect -grid banks -layers {M5 M6}
