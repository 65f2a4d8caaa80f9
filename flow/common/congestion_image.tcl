# ------------------------------------------------------------------------------
# congestion_image.tcl   picture of a placed DEF with the router's overflow
# ------------------------------------------------------------------------------

# Runs in OpenROAD without its GUI, which cannot save images on this machine.
# The gcell edges that the router's trial global route left over capacity
# (IMAGE_OVERFLOW) are drawn as obstructions on M7, which the design leaves
# empty, in this session only.

foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set marker [[[ord::get_db] getTech] findLayer M7]

# Each edge is drawn 0.5 um larger all round, so that it shows at page size.
set grow [expr {round(0.5 * $dbu)}]

set count 0
if {[file exists $::env(IMAGE_OVERFLOW)]} {
    set report [open $::env(IMAGE_OVERFLOW)]
    set number {(-?[0-9.]+)}
    while {[gets $report line] >= 0} {
        if {![regexp "bbox = \\($number, $number\\) - \\($number, $number\\)" $line -> x1 y1 x2 y2]} continue
        odb::dbObstruction_create $block $marker \
            [expr {round($x1 * $dbu) - $grow}] [expr {round($y1 * $dbu) - $grow}] \
            [expr {round($x2 * $dbu) + $grow}] [expr {round($y2 * $dbu) + $grow}]
        incr count
    }
    close $report
}
puts "congestion_image.tcl: $count gcell edges over capacity marked"

set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1400}]
save_image -width $width \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Blockages/Placement false} \
    $::env(IMAGE_OUT)
