# ------------------------------------------------------------------------------
# fences.tcl   new cells inside a spine stage fence join it
# ------------------------------------------------------------------------------

# Repair and tree buffers join no group. One left inside an exclusive fence
# is moved out of it by legalization, up to 320 um away at placement, so
# each such cell is made a member of the fence that it stands in.
proc join_fences {} {
    set block [ord::get_db_block]
    set fences {}
    foreach region [$block getRegions] {
        if {[$region getRegionType] ne "EXCLUSIVE"} continue
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
        }
    }

    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach fence $fences {
            lassign $fence x0 y0 x1 y1 group
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    puts "fences.tcl: $joined cells joined a spine stage fence"
}
