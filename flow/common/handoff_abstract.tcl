# ------------------------------------------------------------------------------
# handoff_abstract.tcl   abstract and netlist of a routed level
# ------------------------------------------------------------------------------

# Runs in the stock flow's session (make run) on the routed database.

source $::env(SCRIPTS_DIR)/util.tcl

read_db $::env(HANDOFF_ODB)

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Fill, decap and tap cells have no signal pins and are left out, as in the
# flow's own netlist.
write_verilog -remove_cells [find_physical_only_masters] $::env(HANDOFF_NETLIST_OUT)

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# The abstract closes every occupied layer over the die. Its rectangles are
# clipped to the die, because the writer grows them past the outline, and
# every layer of HANDOFF_LAYERS is closed even where the writer found no
# shape on it. The routing obstructions of the database, such as the top's
# TSV field on M1 to M4, are added as they are, so that they stay visible
# inside the closed layers.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF_OUT)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

proc microns {value} { string trimright [string trimright [format %.3f $value] 0] . }
proc um {value} { microns [expr {$value / double($::dbu)}] }

set channel [open $::env(HANDOFF_LEF_OUT)]
set lines [split [read $channel] \n]
close $channel

set start [lsearch -exact $lines "  OBS"]
set end   [lsearch -exact -start $start $lines "  END"]
if {$start < 0 || $end < 0} {
    error "handoff_abstract.tcl: no OBS section in $::env(HANDOFF_LEF_OUT)"
}

set closed {}
set obstructions {}
set layer ""
foreach line [lrange $lines $start+1 $end-1] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        lappend closed $layer
        lappend obstructions "    LAYER $layer ;"
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        set x0 [expr {max($x0, 0.0)}]
        set y0 [expr {max($y0, 0.0)}]
        set x1 [expr {min($x1, $width)}]
        set y1 [expr {min($y1, $height)}]
        lappend obstructions "     RECT  [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
    } else {
        error "handoff_abstract.tcl: unread OBS line '$line'"
    }
}

foreach layer $::env(HANDOFF_LAYERS) {
    if {$layer in $closed} continue
    lappend obstructions "    LAYER $layer ;" "     RECT  0 0 [microns $width] [microns $height] ;"
    puts "handoff_abstract.tcl: $layer closed by hand"
}

foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    lappend obstructions "    LAYER [$layer getName] ;" \
        "     RECT  [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
    puts "handoff_abstract.tcl: obstruction on [$layer getName] kept"
}

set channel [open $::env(HANDOFF_LEF_OUT) w]
puts -nonewline $channel [join [concat [lrange $lines 0 $start] $obstructions [lrange $lines $end end]] \n]
close $channel
