# ------------------------------------------------------------------------------
# spare_cells.tcl   spare gate clusters for metal-only fixes
# ------------------------------------------------------------------------------

# Runs after placement, ahead of the clock tree, so that the spare flops get
# on the tree. Clusters go to the sites that SPARE_BANDS lists, to the
# centre of every exclusive fence, beside the modules that SPARE_BESIDE
# names, and then wherever a logic cell still lies farther than
# SPARE_RADIUS um from one.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set radius [expr {$::env(SPARE_RADIUS) * $dbu}]

# ------------------------------------------------------------------------------
# Cluster contents
# ------------------------------------------------------------------------------

# Role, master and the inputs that go to the tie cell. The library has no
# 2:1 mux, so AO22 with the cluster's inverter on the select stands in.
set roles {
    dff0  DFFHQNx2_ASAP7_75t_R {D}
    dff1  DFFHQNx2_ASAP7_75t_R {D}
    inv0  INVx2_ASAP7_75t_R    {A}
    inv1  INVx2_ASAP7_75t_R    {A}
    buf0  BUFx4f_ASAP7_75t_R   {A}
    nand0 NAND2x2_ASAP7_75t_R  {A B}
    nand1 NAND2x2_ASAP7_75t_R  {A B}
    nor0  NOR2x2_ASAP7_75t_R   {A B}
    nor1  NOR2x2_ASAP7_75t_R   {A B}
    aoi0  AOI22x1_ASAP7_75t_R  {A1 A2 B1 B2}
    oai0  OAI22x1_ASAP7_75t_R  {A1 A2 B1 B2}
    xor0  XOR2x2_ASAP7_75t_R   {A B}
    mux0  AO22x2_ASAP7_75t_R   {A1 A2 B1 B2}
}
set rows_of_cluster {{tie dff0 dff1 inv0 inv1} {nand0 nand1 nor0 nor1 buf0} {aoi0 oai0 xor0 mux0}}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# ------------------------------------------------------------------------------
# Logic cells and clock sources
# ------------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A flop's clock net counts as a source only where a clock port drives it
# straight, so that a spare flop never sits behind a clock gate.
set logic {}
set clock_sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[string match TAPCELL* [$master getName]]} continue
    lappend logic [centre $inst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    if {[string match ICG* [$master getName]]} continue
    set net [$clock_pin getNet]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend clock_sinks [list {*}[centre $inst] $net]
            break
        }
    }
}
if {[llength $clock_sinks] == 0} { error "spare_cells.tcl: no flop is clocked straight from a port" }

# ------------------------------------------------------------------------------
# Cluster sites
# ------------------------------------------------------------------------------

set sites {}

foreach band [env_var_or_empty SPARE_BANDS] {
    lassign $band x0 y0 x1 y1 columns rows
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {($x0 + ($column + 0.5) * ($x1 - $x0) / $columns) * $dbu}]
            set y [expr {($y0 + ($row + 0.5) * ($y1 - $y0) / $rows) * $dbu}]
            lappend sites [list [expr {int($x)}] [expr {int($y)}]]
        }
    }
}

# A band site over a placement blockage or a block goes to the mean of the
# logic cells near it.
set keepouts {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set band_sites $sites
set sites {}
foreach site $band_sites {
    lassign $site sx sy
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$sx < $x0 || $sx >= $x1 || $sy < $y0 || $sy >= $y1} continue
        set near [lmap point $logic {
            lassign $point px py
            if {hypot($px - $sx, $py - $sy) > $radius} continue
            set point
        }]
        if {[llength $near] == 0} break
        set mx 0
        set my 0
        foreach point $near { lassign $point px py; set mx [expr {$mx + $px}]; set my [expr {$my + $py}] }
        set site [list [expr {$mx / [llength $near]}] [expr {$my / [llength $near]}]]
        break
    }
    lappend sites $site
}

# Every exclusive fence gets a cluster at its centre. A cluster inside any
# region joins its group, because legalization keeps other cells out.
set regions {}
foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
        lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
        if {[$region getRegionType] ne "EXCLUSIVE"} continue
        lappend sites [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

foreach prefix [env_var_or_empty SPARE_BESIDE] {
    set members [lmap inst [$block getInsts] {
        if {![string match "${prefix}*" [$inst getName]]} continue
        centre $inst
    }]
    if {[llength $members] == 0} { error "spare_cells.tcl: no cell of $prefix" }
    set x 0
    set y 0
    foreach point $members { lassign $point px py; set x [expr {$x + $px}]; set y [expr {$y + $py}] }
    lappend sites [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

# Cover what the fixed sites leave, greedily. Candidates are the mean
# positions of the logic cells in bins of a quarter radius.
proc covered {point sites radius} {
    lassign $point x y
    foreach site $sites {
        lassign $site sx sy
        if {hypot($x - $sx, $y - $sy) <= $radius} { return 1 }
    }
    return 0
}

set bin [expr {$radius / 4}]
while 1 {
    set open [lmap point $logic { if {[covered $point $sites $radius]} continue; set point }]
    if {[llength $open] == 0} break

    set bins [dict create]
    foreach point $open {
        lassign $point x y
        dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" $point
    }
    set best ""
    set best_count 0
    dict for {key members} $bins {
        set mx 0
        set my 0
        foreach point $members { lassign $point px py; set mx [expr {$mx + $px}]; set my [expr {$my + $py}] }
        set mx [expr {$mx / [llength $members]}]
        set my [expr {$my / [llength $members]}]
        set count 0
        foreach point $open {
            lassign $point px py
            if {hypot($px - $mx, $py - $my) <= $radius} { incr count }
        }
        if {$count > $best_count} { set best [list $mx $my]; set best_count $count }
    }
    lappend sites $best
    puts [format "spare_cells.tcl: cover site at %.1f %.1f um for %d cells" \
        [expr {[lindex $best 0] / double($dbu)}] [expr {[lindex $best 1] / double($dbu)}] $best_count]
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

set row_height [expr {int(0.27 * $dbu)}]
set site_width [expr {int(0.054 * $dbu)}]
set core [$block getCoreArea]
set index 0
set spares 0

foreach site $sites {
    lassign $site cx cy
    set name [format "spare_c%02d" $index]

    # Clock of the nearest flop that a port clocks straight
    set clock ""
    set nearest ""
    foreach sink $clock_sinks {
        lassign $sink sx sy net
        set distance [expr {hypot($sx - $cx, $sy - $cy)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance; set clock $net }
    }

    set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
    set tie_net [odb::dbNet_create $block "${name}_tie_lo"]
    [$tie findITerm L] connect $tie_net
    set cells [dict create tie $tie]
    foreach {role master_name inputs} $roles {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spare_cells.tcl: no master $master_name" }
        set inst [odb::dbInst_create $block $master "${name}_$role"]
        foreach pin $inputs { [$inst findITerm $pin] connect $tie_net }
        if {[string match dff* $role]} {
            [$inst findITerm CLK] connect $clock
        } else {
            $inst setDoNotTouch 1
        }
        dict set cells $role $inst
        incr spares
    }
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1

    # Three rows about the site, snapped to the row and site grid
    set y [expr {$cy - $row_height * 3 / 2}]
    set y [expr {max([$core yMin], min([$core yMax] - 3 * $row_height, $y))}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    foreach row $rows_of_cluster {
        set width 0
        foreach role $row { incr width [[[dict get $cells $role] getMaster] getWidth] }
        set x [expr {$cx - $width / 2}]
        set x [expr {max([$core xMin], min([$core xMax] - $width, $x))}]
        set x [expr {$x / $site_width * $site_width}]
        foreach role $row {
            set inst [dict get $cells $role]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [[$inst getMaster] getWidth]
        }
        incr y $row_height
    }

    foreach region $regions {
        lassign $region x0 y0 x1 y1 group
        if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
            dict for {role inst} $cells { $group addInst $inst }
            break
        }
    }

    puts [format "spare_cells.tcl: %s at %.1f %.1f um, flops on %s" $name \
        [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] [$clock getName]]
    incr index
}

puts [format "spare_cells.tcl: %d clusters, %d spare cells beside %d logic cells (%.2f%%)" \
    $index $spares [llength $logic] [expr {100.0 * $spares / [llength $logic]}]]

global_connect

# Legalize the clusters
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
