# ------------------------------------------------------------------------------
# pins.tcl   bank signal pins on the spine-facing edge
# ------------------------------------------------------------------------------

# The master's pins are on the west edge, on M4, in one fixed order from south
# to north. The west banks are mirrored copies, so one order serves all eight.

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

set groups {rsp_* sts_* scan_out* clk_core rst_core_n scan_en scan_in* ctl_* req_*}

set names {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
    lappend names [$bterm getName]
}

set ordered {}
foreach pattern $groups {
    set members {}
    foreach name $names {
        if {[string match $pattern $name] && $name ni $ordered} { lappend members $name }
    }
    lappend ordered {*}[lsort -dictionary $members]
}

foreach name $names {
    if {$name ni $ordered} { error "pins.tcl: port $name belongs to no pin group" }
}

# ------------------------------------------------------------------------------
# Band
# ------------------------------------------------------------------------------

# The pins share the middle band between the two macro rows, whose tallest
# macros are 42 um, with 2 um kept clear at each end.
set band_bottom [expr {42.0 + 2.0}]
set band_top    [expr {[$die yMax] / double($dbu) - 42.0 - 2.0}]

set track_pitch  0.048
set track_offset 0.012
set tracks [expr {int(($band_top - $band_bottom) / $track_pitch)}]
set step   [expr {$tracks / [llength $ordered]}]
if {$step < 2} {
    error "pins.tcl: [llength $ordered] pins do not fit the band on M4 at two tracks each"
}

set first [expr {int(ceil(($band_bottom - $track_offset) / $track_pitch))}]
set spare [expr {($tracks - $step * [llength $ordered]) / 2}]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# A pin of 0.24 um reached the first M5 strap, at 0.24 um, and broke the
# corner spacing to its via stacks on M4 wherever it lay beside a rail.
set pin_length 0.192

set index 0
foreach name $ordered {
    set track [expr {$first + $spare + $index * $step + $step / 2}]
    set y [expr {$track_offset + $track * $track_pitch}]
    place_pin -pin_name $name -layer M4 -location [list 0 $y] \
        -pin_size [list $pin_length 0.024] -force_to_die_boundary
    incr index
}

puts "pins.tcl: [llength $ordered] pins on M4, $step tracks apart, from y = [format %.3f [expr {$track_offset + ($first + $spare + $step / 2) * $track_pitch}]] um"
