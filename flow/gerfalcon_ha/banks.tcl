# ------------------------------------------------------------------------------
# banks.tcl   banks, TSV field and placement regions
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] geometry.tcl]

proc to_dbu {values dbu} {
    lmap value $values { expr {round($value * $dbu)} }
}

# The tap cell step cuts rows only around macros, so rows under a hard
# blockage are cut here, leaving whole sites on either side.
proc cut_rows_under {box dbu} {
    set block [ord::get_db_block]
    lassign [to_dbu $box $dbu] x0 y0 x1 y1
    foreach row [$block getRows] {
        set bbox [$row getBBox]
        if {[$bbox xMax] <= $x0 || [$bbox xMin] >= $x1 || [$bbox yMax] <= $y0 || [$bbox yMin] >= $y1} continue

        set site    [$row getSite]
        set width   [$site getWidth]
        set name    [$row getName]
        set orient  [$row getOrient]
        lassign [$row getOrigin] row_x row_y
        set row_end [expr {$row_x + [$row getSiteCount] * $width}]
        odb::dbRow_destroy $row

        set west_sites [expr {($x0 - $row_x) / $width}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $width
        }
        set east_x [expr {$row_x + (($x1 - $row_x + $width - 1) / $width) * $width}]
        set east_sites [expr {($row_end - $east_x) / $width}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $width
        }
    }
}

# ------------------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------------------

dict for {inst place} $bank_places {
    lassign $place x y orientation column
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    puts [format "banks.tcl: %s at %.3f %.3f um, %s, %s column" \
        [$inst getName] $x $y $orientation $column]
}

# ------------------------------------------------------------------------------
# Columns
# ------------------------------------------------------------------------------

# No cell goes beside or between the banks of a column: the channels and the
# outer margins are too narrow for tapped rows, and the logic belongs on the
# spine. These blockages also cut the rows there.
set column_y0 [lindex $pair_ys 0]
foreach column_box [list \
        [list 0 $column_y0 $spine_x0 $die_height] \
        [list $spine_x1 $column_y0 $die_width $die_height]] {
    create_blockage -region $column_box
    cut_rows_under $column_box $dbu
}

# ------------------------------------------------------------------------------
# TSV field
# ------------------------------------------------------------------------------

# A hard placement blockage, which also cuts the rows and so their M1 and M2
# rails, and routing blockages on M1 to M4. Wires cross it on M5 to M7.
create_blockage -region $tsv_box
cut_rows_under $tsv_box $dbu

foreach layer_name {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}[to_dbu $tsv_field $dbu]
}

puts [format "banks.tcl: TSV field %.3f %.3f %.3f %.3f um, rows cut from %.3f %.3f %.3f %.3f um" \
    {*}$tsv_field {*}$tsv_box]

# ------------------------------------------------------------------------------
# South edge rows
# ------------------------------------------------------------------------------

# The pins on the south edge leave no room for via stacks onto the VDD rail
# between rows 0 and 1 (y = 0.27 um), which reaches M5 at x = 1.4 um and
# from 131 um east only. Rows 0 and 1 are therefore cut, with their rails:
# at 833 ps a row of ingress flops there drew its current along 130 um of
# that rail, 2.62% of drop against the top's 2.5%.
set south_rows [list 0 0 $die_width 0.54]
create_blockage -region $south_rows
cut_rows_under $south_rows $dbu

# ------------------------------------------------------------------------------
# Spine stage fences
# ------------------------------------------------------------------------------

# Each bank's spine stage is fenced into its strip beside the bank's pins.
# Its cells are found by name, as in gen_spine[3].u_spine_stage.
set stage_pattern {^gen_spine\\?\[([0-9]+)\\?\]\.u_spine_stage\.}

set members {}
foreach inst [$block getInsts] {
    if {[regexp $stage_pattern [$inst getName] -> index]} {
        dict lappend members $index $inst
    }
}

dict for {index box} $stage_boxes {
    if {![dict exists $members $index]} {
        error "banks.tcl: no spine stage cells found for u_bank_$index"
    }
    set region [odb::dbRegion_create $block spine_stage_$index]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[to_dbu $box $dbu]

    set group [odb::dbGroup_create $region spine_stage_$index]
    foreach inst [dict get $members $index] {
        $group addInst $inst
    }
    puts [format "banks.tcl: spine stage %d, %d cells in %.3f %.3f %.3f %.3f um" \
        $index [llength [dict get $members $index]] {*}$box]
}

# ------------------------------------------------------------------------------
# South strip
# ------------------------------------------------------------------------------

# The ingress flops and credit FIFOs of the mesh ports, and the egress flops,
# are kept in the strip below the banks. Port buffers and repair cells may
# stand there too.
set strip_pattern {^(gen_port\\?\[[0-9]+\\?\]\.u_ingress\.|u_rsp_xbar\.egress_)}

set region [odb::dbRegion_create $block south_strip]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[to_dbu [list 0 0 $die_width [lindex $pair_ys 0]] $dbu]
set group [odb::dbGroup_create $region south_strip]

set count 0
foreach inst [$block getInsts] {
    if {[regexp $strip_pattern [$inst getName]]} {
        $group addInst $inst
        incr count
    }
}
puts "banks.tcl: south strip, $count cells"
