# ------------------------------------------------------------------------------
# outline.tcl   die and core from the bank master
# ------------------------------------------------------------------------------

# Runs before the floorplan is initialized, which then reads DIE_AREA and
# CORE_AREA. Core and die are one, so the port pins sit on the core's edge.

source [file join [file dirname [info script]] geometry.tcl]

set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list 0 0 $die_width $die_height]

puts [format "outline.tcl: bank %.3f x %.3f um, pins on its %s edge" $bank_width $bank_height $pin_side]
puts [format "outline.tcl: die %.3f x %.3f um, spine %.3f to %.3f um" $die_width $die_height $spine_x0 $spine_x1]
