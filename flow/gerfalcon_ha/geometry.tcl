# ------------------------------------------------------------------------------
# geometry.tcl   top floorplan measures, from the bank master
# ------------------------------------------------------------------------------

# Sourced by the floorplan hooks. Lengths are in um. The columns, spine,
# south strip and TSV field are laid out around the size of the bank master,
# so a new bank abstract moves everything with it.

set tech  [[ord::get_db] getTech]
set block [ord::get_db_block]
set dbu   [$tech getDbUnitsPerMicron]

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}

proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

# ------------------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------------------

set banks {}
foreach inst [$block getInsts] {
    if {[regexp {^u_bank_([0-9]+)$} [$inst getName] -> index]} {
        lappend banks [list $index $inst]
    }
}
set banks [lmap entry [lsort -integer -index 0 $banks] { lindex $entry 1 }]

if {[llength $banks] < 2 || [llength $banks] % 2} {
    error "geometry.tcl: expected an even number of u_bank_* instances, found [llength $banks]"
}

set bank_master [[lindex $banks 0] getMaster]
foreach inst $banks {
    if {[$inst getMaster] ne $bank_master} {
        error "geometry.tcl: [$inst getName] is not a [$bank_master getName]"
    }
}

set bank_width  [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set pairs       [expr {[llength $banks] / 2}]

# The signal pins lie on one vertical edge of the master. Their span gives
# the pin band, and their side decides which column is mirrored.
set pin_xs {}
set pin_ys {}
foreach mterm [$bank_master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set box [$mterm getBBox]
    lappend pin_xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend pin_ys [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}
set pin_side [expr {[tcl::mathfunc::max {*}$pin_xs] < $bank_width / 2 ? "west" : "east"}]
set pin_band [list [tcl::mathfunc::min {*}$pin_ys] [tcl::mathfunc::max {*}$pin_ys]]

# ------------------------------------------------------------------------------
# Planned margins
# ------------------------------------------------------------------------------

set south_strip 30.0
set spine_width 80.0
set channel     6.0
set edge_margin 2.16

set tsv_size   36.0
set tsv_height 0.40
set tsv_west   12.0

# Each spine stage stands in a strip this wide beside its bank's pins.
set stage_width  10.0
set stage_margin 4.0

# ------------------------------------------------------------------------------
# Grids
# ------------------------------------------------------------------------------

# Bank origins sit on the site grid across and on the M4 track pitch upward,
# so that the banks' M4 pins land on the top's tracks.
set site_width 0.054
set row_height 0.27
set m4_pitch   0.048

# ------------------------------------------------------------------------------
# Columns and spine
# ------------------------------------------------------------------------------

set west_x   [snap_up $edge_margin $site_width]
set spine_x0 [expr {$west_x + $bank_width}]
set east_x   [snap_up [expr {$spine_x0 + $spine_width}] $site_width]
set spine_x1 $east_x

set die_width [snap_up [expr {$east_x + $bank_width + $edge_margin}] $site_width]

# ------------------------------------------------------------------------------
# Pairs, south to north
# ------------------------------------------------------------------------------

set first_y    [snap_up $south_strip $m4_pitch]
set pair_pitch [snap_up [expr {$bank_height + $channel}] $m4_pitch]

set pair_ys {}
for {set pair 0} {$pair < $pairs} {incr pair} {
    lappend pair_ys [expr {$first_y + $pair * $pair_pitch}]
}

set die_height [snap_up [expr {[lindex $pair_ys end] + $bank_height + $edge_margin}] $row_height]

# Bank b stands in pair b / 2, even numbers in the west column. Its pins face
# the spine, so the column on the master's pin side is mirrored.
set west_orientation [expr {$pin_side eq "east" ? "R0" : "MY"}]
set east_orientation [expr {$pin_side eq "west" ? "R0" : "MY"}]

set bank_places {}
foreach inst $banks {
    regexp {([0-9]+)$} [$inst getName] -> index
    set y [lindex $pair_ys [expr {$index / 2}]]
    if {$index % 2 == 0} {
        dict set bank_places $inst [list $west_x $y $west_orientation west]
    } else {
        dict set bank_places $inst [list $east_x $y $east_orientation east]
    }
}

# ------------------------------------------------------------------------------
# TSV field
# ------------------------------------------------------------------------------

# The routing keep-out is the field itself. The placement keep-out is snapped
# outward to sites and rows, so that it cuts whole rows, and the rails on
# the edges of those rows stay clear of the routing keep-out.
set tsv_x [expr {$die_width / 2 - $tsv_west}]
set tsv_y [expr {$tsv_height * $die_height}]

set tsv_field [list \
    [expr {$tsv_x - $tsv_size / 2}] [expr {$tsv_y - $tsv_size / 2}] \
    [expr {$tsv_x + $tsv_size / 2}] [expr {$tsv_y + $tsv_size / 2}]]

set tsv_box [list \
    [snap_down [expr {$tsv_x - $tsv_size / 2}] $site_width] \
    [snap_down [expr {$tsv_y - $tsv_size / 2}] $row_height] \
    [snap_up   [expr {$tsv_x + $tsv_size / 2}] $site_width] \
    [snap_up   [expr {$tsv_y + $tsv_size / 2}] $row_height]]

# ------------------------------------------------------------------------------
# Spine stage strips
# ------------------------------------------------------------------------------

# The strip of bank b spans the bank's pin band and stops short of the TSV
# field, whose west side leaves a strip of about 10 um to the west column.
set stage_boxes {}
dict for {inst place} $bank_places {
    lassign $place x y orientation column
    regexp {([0-9]+)$} [$inst getName] -> index
    set y0 [snap_down [expr {$y + [lindex $pin_band 0] - $stage_margin}] $row_height]
    set y1 [snap_up   [expr {$y + [lindex $pin_band 1] + $stage_margin}] $row_height]
    if {$column eq "west"} {
        set x0 $spine_x0
        set x1 [expr {$spine_x0 + $stage_width}]
    } else {
        set x0 [expr {$spine_x1 - $stage_width}]
        set x1 $spine_x1
    }
    lassign $tsv_box tsv_x0 tsv_y0 tsv_x1 tsv_y1
    if {$y0 < $tsv_y1 && $y1 > $tsv_y0} {
        if {$column eq "west"} { set x1 [expr {min($x1, $tsv_x0)}] }
        if {$column eq "east"} { set x0 [expr {max($x0, $tsv_x1)}] }
    }
    dict set stage_boxes $index [list $x0 $y0 $x1 $y1]
}

# ------------------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------------------

# VDD and VSS bumps alternate every 20 um in both directions, so each rail has
# a bump every 40 um. Each bump column has an M9 strap of its own rail under
# it. The array is centred on the die.
set bump_pitch 20.0

# Each bump lands on a pad 16 um square, which is joined to the M9 strap
# under it over the pad's whole length. Diagonal neighbours of the other
# rail then stand 4 um off.
set bump_pad 16.0

set bump_columns [expr {int($die_width / $bump_pitch)}]
set bump_rows    [expr {int($die_height / $bump_pitch)}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]

set bumps {}
for {set column 0} {$column < $bump_columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
        if {($column + $row) % 2} continue
        set net [expr {$column % 2 ? "VSS" : "VDD"}]
        dict lappend bumps $net [list [expr {$bump_x0 + $column * $bump_pitch}] \
                                      [expr {$bump_y0 + $row * $bump_pitch}]]
    }
}

# ------------------------------------------------------------------------------
# Trunks
# ------------------------------------------------------------------------------

# The scan enable and clock trunks run up the lane between the TSV field and
# the east spine stages, with a node at the south strip and at each pair's
# pin band.
set lane_x [expr {([lindex $tsv_box 2] + $spine_x1 - $stage_width) / 2}]

set level_ys [list [expr {$south_strip / 2}]]
foreach y $pair_ys {
    lappend level_ys [expr {$y + ([lindex $pin_band 0] + [lindex $pin_band 1]) / 2}]
}
