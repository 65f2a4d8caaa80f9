# ------------------------------------------------------------------------------
# post_cts.tcl   memories on the tree, port budgets, timing repair
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Memory clock pins
# ------------------------------------------------------------------------------

# Whether a clock net reaches back to the clock port through buffers and
# inverters alone, with no clock gate on the way.
proc ungated {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    expr {[llength [$net getBTerms]] > 0}
}

# Leaf buffers of the register tree: those that clock rising-edge registers
# and stand ahead of every clock gate.
set leaves {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} continue
    set inst [$driver getInst]
    if {[lsearch -exact $leaves $inst] >= 0 || ![ungated $net]} continue
    lappend leaves $inst
}
if {![llength $leaves]} {
    error "post_cts.tcl: the clock tree has no leaf buffers"
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each memory gets a clock buffer of its own, a sibling of the leaf buffer
# nearest its clock pins, which stands 1 um out in the channel. A memory
# clock pin loads 25 fF, and hung on a leaf net directly, four of them
# slowed its edges to 260 ps.
set pins_of {}
foreach iterm $::memory_clock_pins {
    dict lappend pins_of [$iterm getInst] $iterm
}

set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set dbu [$block getDbUnitsPerMicron]
set index 0
dict for {memory iterms} $pins_of {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [centre [$iterm getBBox]] pin_x pin_y
        set x [expr {$x + $pin_x / [llength $iterms]}]
        set y [expr {$y + $pin_y / [llength $iterms]}]
    }
    set box [$memory getBBox]
    set x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $dbu : [$box xMax] + $dbu}]

    set nearest ""
    foreach leaf $leaves {
        lassign [centre [$leaf getBBox]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set parent [[$nearest findITerm A] getNet]

    # The memory buffer loads the leaf's parent net. Where the tree builder
    # drove that net with an x1 or x2 cell, the cell is taken up to x4,
    # because two memory buffers on an INVx1 clocked the leaf below 50 ps late.
    set parent_pin [$parent getFirstOutput]
    if {$parent_pin ne "NULL"} {
        set parent_driver [$parent_pin getInst]
        set parent_master [[$parent_driver getMaster] getName]
        if {[regexp {^(INV|BUF)x([0-9]+)(f?)_(ASAP7_75t_[RLS]+)$} $parent_master -> kind size fast library]
            && $size < 4} {
            set stronger [[ord::get_db] findMaster ${kind}x4${fast}_$library]
            if {$stronger eq "NULL"} {
                error "post_cts.tcl: no x4 twin of $parent_master"
            }
            $parent_driver swapMaster $stronger
            puts "post_cts.tcl: [$parent_driver getName] taken from $parent_master to [$stronger getName]"
        }
    }

    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_memory_$index"]
    set net [odb::dbNet_create $block "clknet_memory_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms { $iterm connect $net }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set_dont_touch [sta::find_instance [$buffer getName]]

    puts [format "post_cts.tcl: %s clocked by %s beside %s, %.1f um away" \
        [$memory getName] [$buffer getName] [$nearest getName] [expr {$best / double($dbu)}]]
    incr index
}
global_connect

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Reading the constraints again moves each port delay onto the register
# nearest the mean clock arrival of the new tree.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
# The tree keeps the cells that the tree builder chose. The repair sizes all
# cells together for slack and area, and at 833 ps it took a level-5 clock
# inverter down to INVx1, which clocked 24 port registers up to 53 ps after
# the mean arrival.
set tree_cells 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    [$driver getInst] setDoNotTouch 1
    incr tree_cells
}
puts "post_cts.tcl: $tree_cells clock tree cells kept as built"

repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
