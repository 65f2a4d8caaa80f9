# ------------------------------------------------------------------------------
# place_channels.tcl   memory pin channels closed to placement
# ------------------------------------------------------------------------------

# The pin channels carry soft blockages, which the global placer and the
# legalizer still filled with logic at a crowded mouth. A hard blockage over
# each channel keeps them out during placement, and pre_cts.tcl removes it
# again, so that memory clock buffers and hold buffers can stand there. The
# end caps of the channel's rows are fixed cells, which a hard blockage must
# not cover, so each blockage spans only the sites between them.
set block [ord::get_db_block]
set closed 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] || [$blockage getInstance] ne "NULL"} continue
    set box [$blockage getBBox]
    set x_min [$box xMin]
    set x_max [$box xMax]
    set middle [expr {($x_min + $x_max) / 2}]

    set left  $x_min
    set right $x_max
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] <= $x_min || [$cell xMin] >= $x_max} continue
        if {[$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} continue
        if {([$cell xMin] + [$cell xMax]) / 2 < $middle} {
            set left [expr {max($left, [$cell xMax])}]
        } else {
            set right [expr {min($right, [$cell xMin])}]
        }
    }
    if {$right <= $left} {
        error "place_channels.tcl: no free sites between the end caps of channel at [$box xMin] [$box yMin]"
    }

    odb::dbBlockage_create $block $left [$box yMin] $right [$box yMax]
    incr closed
}
if {$closed == 0} {
    error "place_channels.tcl: no pin channel blockage found"
}
puts "place_channels.tcl: $closed pin channels closed to placement"
