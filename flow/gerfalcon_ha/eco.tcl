# ------------------------------------------------------------------------------
# eco.tcl   cell swaps of equal footprint on the routed top
# ------------------------------------------------------------------------------

# Runs in the stock flow's session (make run) between the detailed route and
# the final report. It loads the routed database, gives each instance that
# ECO_CELL_SWAPS names ("INSTANCE:CELL ...") the new cell in place, and saves
# the result as 6_1_fill.odb, which the final report reads. A swap is made
# only where the new cell has the old one's size and the same pins with the
# same shapes, so that every routed wire still lands on its pin and nothing
# is placed or routed again. The list may be empty: the database is then
# saved unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]

# pin_shapes MASTER gives each pin's name, type and shapes, sorted.
proc pin_shapes {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $shapes]]
    }
    return [lsort -index 0 $pins]
}

set swapped 0
foreach swap $::env(ECO_CELL_SWAPS) {
    if {![regexp {^([^:]+):([^:]+)$} $swap -> name cell]} {
        error "eco.tcl: '$swap' is not INSTANCE:CELL"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco.tcl: no instance $name"
    }
    set old [$inst getMaster]
    set new [[ord::get_db] findMaster $cell]
    if {$new eq "NULL"} {
        error "eco.tcl: no cell $cell"
    }
    if {[$old getName] eq $cell} {
        error "eco.tcl: $name is already $cell"
    }
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
        error "eco.tcl: $cell is not the size of [$old getName] ($name)"
    }
    if {[pin_shapes $old] ne [pin_shapes $new]} {
        error "eco.tcl: $cell has other pins or pin shapes than [$old getName] ($name)"
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    # The trunk's buffers are kept from repair by dont_touch, which also
    # bars a swap: it is lifted for the swap and set again.
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {![$inst swapMaster $new]} {
        error "eco.tcl: the swap of $name to $cell failed"
    }
    $inst setDoNotTouch $kept
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient
        || [$inst getPlacementStatus] ne $status} {
        error "eco.tcl: $name moved in the swap"
    }
    puts "eco.tcl: $name [$old getName] -> $cell at [lindex $location 0] [lindex $location 1], $orient"
    incr swapped
}
puts "eco.tcl: $swapped cells swapped"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
