# ------------------------------------------------------------------------------
# layout_picture.tcl   routed layout picture and its outlines
# ------------------------------------------------------------------------------

# Runs in OpenROAD without its GUI. The picture covers the die and a margin.
# The outlines go to IMAGE_SHAPES in um, one a line, for label_picture.py to
# draw over the picture.

foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set name  [$block getName]

proc box_um {x0 y0 x1 y1} {
    lmap value [list $x0 $y0 $x1 $y1] { format %.3f [expr {$value / double($::dbu)}] }
}

set shapes {}

# ------------------------------------------------------------------------------
# Blocks
# ------------------------------------------------------------------------------

# Banks at the top level and memories in the bank
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend shapes [list block [string map {\\ {}} [$inst getName]] \
        {*}[box_um [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

# Fences are drawn as spine stages, other regions by their name.
foreach region [$block getRegions] {
    set label [string map {_ { }} [$region getName]]
    regsub {^spine stage } $label {stage } label
    set kind [expr {[$region getRegionType] eq "EXCLUSIVE" ? "fence" : "region"}]
    foreach box [$region getBoundaries] {
        lappend shapes [list $kind $label {*}[box_um [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
}

# ------------------------------------------------------------------------------
# TSV field
# ------------------------------------------------------------------------------

# The field is the hard placement blockage clear of the die's edges. The
# column blockages reach the edges, and the bank's channel blockages are soft.
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    if {[$box xMin] > [$die xMin] && [$box yMin] > [$die yMin]
        && [$box xMax] < [$die xMax] && [$box yMax] < [$die yMax]} {
        lappend shapes [list field {TSV field} {*}[box_um [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
}

# ------------------------------------------------------------------------------
# Spare clusters
# ------------------------------------------------------------------------------

# Each spare_cNN_* cell joins the box of cluster NN, which is grown by 1 um.
set clusters [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_c([0-9][0-9])_} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    dict lappend clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

foreach cluster [lsort [dict keys $clusters]] {
    set cells [dict get $clusters $cluster]
    set x0 [expr {[tcl::mathfunc::min {*}[lmap cell $cells { lindex $cell 0 }]] - $dbu}]
    set y0 [expr {[tcl::mathfunc::min {*}[lmap cell $cells { lindex $cell 1 }]] - $dbu}]
    set x1 [expr {[tcl::mathfunc::max {*}[lmap cell $cells { lindex $cell 2 }]] + $dbu}]
    set y1 [expr {[tcl::mathfunc::max {*}[lmap cell $cells { lindex $cell 3 }]] + $dbu}]
    lappend shapes [list cluster c$cluster {*}[box_um $x0 $y0 $x1 $y1]]
    puts "layout_picture.tcl: cluster c$cluster, [llength $cells] cells"
}
if {[dict size $clusters] == 0} {
    puts "layout_picture.tcl: no spare cells (spare_cNN_*) in $name, no cluster drawn"
}

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# The die and a margin of 2% of its long side are drawn, and the long side
# of the picture gets IMAGE_SIZE pixels.
lassign [box_um [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1
set margin [expr {0.02 * max($die_x1 - $die_x0, $die_y1 - $die_y0)}]
set area [lmap value [list [expr {$die_x0 - $margin}] [expr {$die_y0 - $margin}] \
                           [expr {$die_x1 + $margin}] [expr {$die_y1 + $margin}]] { format %.3f $value }]
lassign $area x0 y0 x1 y1
set pixels [expr {round($::env(IMAGE_SIZE) * min(1.0, ($x1 - $x0) / ($y1 - $y0)))}]

set out [open $::env(IMAGE_SHAPES) w]
puts $out [join [list area $name {*}$area] \t]
foreach shape $shapes { puts $out [join $shape \t] }
close $out

foreach kind {block fence region field cluster} {
    puts "layout_picture.tcl: [llength [lsearch -all -index 0 $shapes $kind]] $kind outlines"
}

# Supply nets, fill cells, obstructions and placement blockages are hidden,
# so that the signal wiring shows. The names are drawn with the outlines.
save_image -area $area -width $pixels \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {{Misc/Instances/Blockages} false} \
    -display_option {{Misc/Instances/Names} false} \
    -display_option {Blockages/Placement false} \
    $::env(IMAGE_OUT)
