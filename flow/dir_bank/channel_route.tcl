# ------------------------------------------------------------------------------
# channel_route.tcl   trial global route and pin-channel mouths
# ------------------------------------------------------------------------------

# Global routes the placed bank and counts, for each memory pin channel, the
# nets that leave it through its mouth on the vertical layers, against the
# tracks that the mouth offers. Writes ROUTE_DIR/mouths.tsv for the picture.

set out_dir $::env(ROUTE_DIR)
file mkdir $out_dir

read_db $::env(ROUTE_ODB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Same layers and adjustment as the flow's own global route of the partition.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

global_route -guide_file $out_dir/route.guide \
    -congestion_report_file $out_dir/overflow.rpt -allow_congestion -verbose

# ------------------------------------------------------------------------------
# Guides that cross a mouth
# ------------------------------------------------------------------------------

set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]

# A pin channel is a soft blockage that spans exactly from one memory's edge
# to the next; the placer's own halos around the memories are not.
set east_edges {}
set west_edges {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend east_edges [[$inst getBBox] xMax]
    lappend west_edges [[$inst getBBox] xMin]
}

set mouths {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    if {[$box xMin] ni $east_edges || [$box xMax] ni $west_edges} continue
    set south [expr {[$box yMax] < $die_middle}]
    set y [expr {$south ? [$box yMax] : [$box yMin]}]
    lappend mouths [list [$box xMin] [$box xMax] $y [$box yMin] [$box yMax]]
}

set vertical {M3 M5}
set crossings {}

set guides [open $out_dir/route.guide]
set net ""
while {[gets $guides line] >= 0} {
    if {$line eq "(" || $line eq ")"} continue
    set fields [split [string trim $line]]
    if {[llength $fields] == 1} { set net $line; continue }
    lassign $fields x1 y1 x2 y2 layer
    if {$layer ni $vertical} continue
    set index 0
    foreach mouth $mouths {
        lassign $mouth left right y
        set x [expr {($x1 + $x2) / 2}]
        if {$x > $left && $x < $right && $y1 < $y && $y2 > $y} {
            dict set crossings $index,$layer $net 1
        }
        incr index
    }
}
close $guides

# ------------------------------------------------------------------------------
# Tracks at each mouth
# ------------------------------------------------------------------------------

# Tracks of the layer across the mouth, less those that the supply straps
# cover with the spacing that a wire keeps from them.
proc mouth_tracks {layer_name left right y} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set pitch [$layer getPitch]
    set spacing [$layer getSpacing]
    set covered {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
                if {[$wire yMin] > $y || [$wire yMax] < $y} continue
                set low  [expr {max($left, [$wire xMin] - $spacing)}]
                set high [expr {min($right, [$wire xMax] + $spacing)}]
                if {$high > $low} { dict set covered $low $high }
            }
        }
    }
    set blocked 0
    dict for {low high} $covered { incr blocked [expr {$high - $low}] }
    list [expr {($right - $left) / $pitch}] [expr {($right - $left - $blocked) / $pitch}]
}

set table [open $out_dir/mouths.tsv w]
puts $table "channel\tx_left_um\tx_right_um\tmouth_y_um\twidth_um\tlayer\tnets\ttracks\tfree_tracks\tuse_pct\tcells_inside"
set index 0
foreach mouth $mouths {
    lassign $mouth left right y bottom top
    set cells 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [string match TAPCELL* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $bottom && [$box yMax] <= $top} {
            incr cells
        }
    }
    foreach layer $vertical {
        set nets [expr {[dict exists $crossings $index,$layer] ? [dict size [dict get $crossings $index,$layer]] : 0}]
        lassign [mouth_tracks $layer $left $right $y] tracks free
        puts $table [format "%d\t%.3f\t%.3f\t%.3f\t%.2f\t%s\t%d\t%d\t%d\t%.0f\t%d" \
            $index [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] \
            [expr {$y / double($dbu)}] [expr {($right - $left) / double($dbu)}] \
            $layer $nets $tracks $free [expr {100.0 * $nets / max(1, $free)}] $cells]
    }
    incr index
}
close $table

puts "channel_route.tcl: [llength $mouths] mouths in $out_dir/mouths.tsv"
