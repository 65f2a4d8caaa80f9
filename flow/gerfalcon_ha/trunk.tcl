# ------------------------------------------------------------------------------
# trunk.tcl   buffered trunk from a south port up the spine lane
# ------------------------------------------------------------------------------

source $::env(PNR_HOOKS)

# ------------------------------------------------------------------------------
# Buffers and nets
# ------------------------------------------------------------------------------

# A buffer and the net that it drives are made from one stem, the buffer
# with _buf and the net with _net after it. A SPEF reader takes a net's
# inner node such as clk_core_node_0:76 for a pin of an instance of that
# name, and drops the node, so no instance may carry the name of a net.
proc add_buffer {master name x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block $master ${name}_buf]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc add_net {name driver} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    [$driver findITerm Y] connect $net
    return $net
}

# chain NAME MASTER NET X FROM_Y STOPS SPAN runs a line of buffers from NET,
# driven at height FROM_Y, through STOPS, a list of {label y}, with one more
# buffer where two stops lie over SPAN um apart. Gives the net of each stop.
proc chain {name master net x from_y stops span} {
    set previous_y $from_y
    set outputs {}
    foreach stop $stops {
        lassign $stop label y
        if {abs($y - $previous_y) > $span} {
            set middle [add_buffer $master ${name}_middle_$label $x [expr {($y + $previous_y) / 2}]]
            [$middle findITerm A] connect $net
            set net [add_net ${name}_middle_$label $middle]
            lappend ::trunk_insts($name) $middle
            lappend ::trunk_nets($name) $net
        }
        set node [add_buffer $master ${name}_node_$label $x $y]
        [$node findITerm A] connect $net
        set net [add_net ${name}_node_$label $node]
        lappend ::trunk_insts($name) $node
        lappend ::trunk_nets($name) $net
        lappend outputs $net
        set previous_y $y
    }
    return $outputs
}

# The root buffer of a trunk stands at its port on the south edge.
proc trunk_root {name master port} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$port getBBox]
    set root [add_buffer $master ${name}_root [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] 1.0]
    [$root findITerm A] connect [$port getNet]
    set net [add_net ${name}_root $root]
    set ::trunk_insts($name) [list $root]
    set ::trunk_nets($name) [list $net]
    return $net
}

# spine_trunk NAME MASTER PORT X LEVEL_YS SPAN buffers the net of PORT up
# the lane to a node at each level in turn. Gives the node nets, south first.
proc spine_trunk {name master port x level_ys span} {
    set stops {}
    foreach y $level_ys { lappend stops [list [llength $stops] $y] }
    set nodes [chain $name $master [trunk_root $name $master $port] $x 0.0 $stops $span]
    puts [format "trunk.tcl: %s, %d buffers at x %.1f um" $name [llength $::trunk_insts($name)] $x]
    return $nodes
}

# centre_trunk NAME MASTER PORT X LEVEL_YS SPAN runs the net of PORT up the
# lane to a hub midway between the outer levels, and from there one line up
# and one down to the levels on either side. The levels' nodes then lie
# about as far from the hub, so that the trunk is mostly shared. Gives the
# node nets, south first.
proc centre_trunk {name master port x level_ys span} {
    set hub_y [expr {([lindex $level_ys 0] + [lindex $level_ys end]) / 2}]
    set hub [chain $name $master [trunk_root $name $master $port] $x 0.0 [list [list hub $hub_y]] $span]

    set north {}
    set south {}
    set level 0
    foreach y $level_ys {
        if {$y > $hub_y} { lappend north [list $level $y] } else { set south [linsert $south 0 [list $level $y]] }
        incr level
    }
    set nodes {}
    foreach stop $south net [chain $name $master $hub $x $hub_y $south $span] {
        dict set nodes [lindex $stop 0] $net
    }
    foreach stop $north net [chain $name $master $hub $x $hub_y $north $span] {
        dict set nodes [lindex $stop 0] $net
    }
    puts [format "trunk.tcl: %s, %d buffers at x %.1f um, hub at %.1f um" \
        $name [llength $::trunk_insts($name)] $x $hub_y]
    lmap level [lsort -integer [dict keys $nodes]] { dict get $nodes $level }
}

# Once its loads are wired, a trunk is made dont_touch, so that repair and
# the tree builder keep it. Its nets are held to M6 and M7, where a pair's
# pitch of wire costs a third of the delay that it does on M4 and M5.
proc keep_trunk {name} {
    foreach part [concat $::trunk_insts($name) $::trunk_nets($name)] {
        $part setDoNotTouch 1
    }
    route_on_layers [get_nets [lmap net $::trunk_nets($name) { $net getName }]] M6-M7
}

# The level whose node lies nearest to an instance, by height.
proc nearest_level {inst level_ys} {
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set nearest 0
    set level 0
    foreach level_y $level_ys {
        if {abs($level_y - $y) < abs([lindex $level_ys $nearest] - $y)} { set nearest $level }
        incr level
    }
    return $nearest
}

# The centre of a list of instances, in um.
proc centre_of {insts} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs 0.0
    set ys 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]
}

# ------------------------------------------------------------------------------
# Fan-out tree
# ------------------------------------------------------------------------------

# Halves a list of {iterm x y} across its wider side until no part holds
# more than limit.
proc split_items {items limit} {
    if {[llength $items] <= $limit} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [split_items [lrange $sorted 0 [expr {$half - 1}]] $limit] \
           [split_items [lrange $sorted $half end] $limit]
}

# fanout_tree NAME NET ITERMS hangs the load pins on NET through leaf
# buffers of at most 24 pins each, and branch buffers of at most 8 below
# them, each at the centre of what it drives.
proc fanout_tree {name net iterms} {
    set db [ord::get_db]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set items {}
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }

    set master [$db findMaster BUFx4f_ASAP7_75t_L]
    set limit  24
    set level  0
    set count  0
    while {$level == 0 || [llength $items] > 8} {
        set next {}
        foreach group [split_items $items $limit] {
            set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group]}]
            set buffer [add_buffer $master ${name}_${level}_[llength $next] $x $y]
            set buffer_net [add_net ${name}_${level}_[llength $next] $buffer]
            foreach item $group { [lindex $item 0] connect $buffer_net }
            lappend next [list [$buffer findITerm A] $x $y]
            incr count
        }
        set items $next
        set master [$db findMaster BUFx8_ASAP7_75t_L]
        set limit  8
        incr level
    }
    foreach item $items { [lindex $item 0] connect $net }
    return $count
}
