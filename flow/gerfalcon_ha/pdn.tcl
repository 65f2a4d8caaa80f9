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

# The banks draw 0.82 W of the top's 0.83 W through their M5 pins, 0.12 um
# wide, which sign-off loads at the middle of each pin. Each rail's M6 runs
# every 2.7 um and its M7 every 5.4 um, so that the way along those pins to
# the nearest M6 is at most 1.35 um. With M6 every 5.4 um and M7 every
# 10.8 um the top dropped 3.2% on both rails.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 1.062 -pitch 2.7  -offset 1.2
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4  -offset 2.4

# Each column of bumps stands over M9 straps of its own rail, VDD first.
# Both layers run to the die edge, or their ends would be trimmed back
# to the last via, short of the outer bumps.
#
# M8 and M9 carry the current from the bumps, and the kit gives them 0.4 ohm
# a square. At 1.6 um wide, with each rail's M8 every 20 um, the top dropped
# 5.2% on VDD and 6.2% on VSS. M8 takes the layer's largest width of 2 um
# with each rail every 10 um. VSS straps lie 5 um either side of each VSS
# bump and VDD straps right under each VDD bump, so that every pad stands
# over M8 of its rail. Under each bump column M9 is four straps of 2 um, the
# layer's largest width, 3 um apart. The grid builder dropped every second
# strap at 1 and 2 um, though the spacing rule asks for 1 um.
set m8_pitch  [expr {$bump_pitch / 2}]
set m8_offset [expr {fmod($bump_y0 - $m8_pitch / 2, $m8_pitch)}]

add_pdn_stripe -grid top -layer M8 -width 2.0  -spacing 3.0  -pitch $m8_pitch \
    -offset $m8_offset -starts_with GROUND -extend_to_boundary
foreach {net column_offset} [list VDD 0.0 VSS $bump_pitch] {
    foreach strap_offset {-7.5 -2.5 2.5 7.5} {
        add_pdn_stripe -grid top -layer M9 -nets $net -width 2.0 -pitch [expr {2 * $bump_pitch}] \
            -offset [expr {$bump_x0 + $column_offset + $strap_offset}] -extend_to_boundary
    }
}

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
