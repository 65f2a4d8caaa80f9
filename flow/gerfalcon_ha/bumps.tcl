# ------------------------------------------------------------------------------
# bumps.tcl   bump positions as sign-off power sources
# ------------------------------------------------------------------------------

# Runs after the grid is built. Every bump must sit on an M9 strap of its own
# rail, and the list is written where the sign-off configuration can take it
# as power.sources.

source [file join [file dirname [info script]] geometry.tcl]

set m9 [$tech findLayer M9]

set lines {}
dict for {net points} $bumps {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $m9} continue
            lappend straps [lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] {
                expr {$value / double($dbu)}
            }]
        }
    }

    set sources {}
    foreach point $points {
        lassign $point x y
        set landed 0
        foreach strap $straps {
            lassign $strap x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set landed 1 }
        }
        if {!$landed} {
            error [format "bumps.tcl: %s bump at %.3f %.3f um is on no M9 strap of %s" $net $x $y $net]
        }
        lappend sources [format {["M9", %.3f, %.3f]} $x $y]
    }
    lappend lines "sources.$net = \[\n    [join $sources ",\n    "],\n\]"
    puts "bumps.tcl: [llength $sources] $net bumps, each on its own M9 strap"
}

set file [open $::env(RESULTS_DIR)/bumps.toml w]
puts $file "# Bump array of gerfalcon_ha, [format %.0f [expr {2 * $bump_pitch}]] um apart on each rail\n"
puts $file "\[power\]"
puts $file [join $lines "\n"]
close $file
