# ------------------------------------------------------------------------------
# scan_stitch.tcl   stitch scan chains by location after global placement
# ------------------------------------------------------------------------------

# SCAN_DOMAINS lists each clock port with its chain numbers, as in
# clk_core:0,1. The flops of a clock are cut into bands by height, one band a
# chain, and each band is walked in a snake of stripes, west to east and back.
# Chain k runs from scan_in[k] to scan_out[k]. SDFH has only QN, so every
# stage inverts, and a port buffer stands at each end.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set ::buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set stripe_height [expr {int(10 * 0.27 * $dbu)}]
set max_length    $::env(SCAN_MAX_LENGTH)

# ------------------------------------------------------------------------------
# Clock of each scan flop
# ------------------------------------------------------------------------------

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set next ""
        foreach iterm [$driver getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] in {A CLK}} { set next [$iterm getNet] }
        }
        if {$next eq "" || $next eq "NULL"} { return "" }
        set net $next
    }
    return ""
}

set flops_of {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    dict lappend flops_of $port $inst
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

proc place_near {inst bterm} {
    set box [$bterm getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - 2000, [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - 2000, [$box yMin]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# scan_in[k] drives a new buffer, whose output net goes to the chain's first SI.
proc chain_input {chain} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} { error "scan_stitch.tcl: no port scan_in\[$chain\]" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $bterm connect $net
    }
    set buffer [odb::dbInst_create $block $::buffer_master "scan_in_buffer_$chain"]
    set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    place_near $buffer $bterm
    return $buffered
}

# scan_out[k] was tied low in the netlist. The port leaves that net, which
# may also feed other ports or constant inputs, and gets a net of its own
# from a buffer on the chain's last QN.
proc chain_output {chain last_net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL"} { error "scan_stitch.tcl: no port scan_out\[$chain\]" }
    set old_net [$bterm getNet]
    if {$old_net ne "NULL"} {
        $bterm disconnect
        # A net that keeps the port's name would give the written netlist two
        # drivers on the port.
        if {[$old_net getName] eq [$bterm getName]} { $old_net rename "scan_out_tied_$chain" }
        drop_dead_driver $old_net
    }

    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
    set buffer [odb::dbInst_create $block $::buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $last_net
    [$buffer findITerm Y] connect $net
    place_near $buffer $bterm
}

# A net left without a load goes, and so does its tie cell or buffer, and in
# turn the buffer's input net if nothing else reads it.
proc drop_dead_driver {net} {
    if {[llength [$net getBTerms]] > 0} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} return
    set input "NULL"
    if {[string match BUF* $master]} { set input [[$inst findITerm A] getNet] }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input ne "NULL"} { drop_dead_driver $input }
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach domain $::env(SCAN_DOMAINS) {
    lassign [split $domain :] clock chain_list
    set chains [split $chain_list ,]
    if {![dict exists $flops_of $clock]} { error "scan_stitch.tcl: no scan flops on $clock" }
    set flops [dict get $flops_of $clock]
    set count [llength $flops]
    if {$count > $max_length * [llength $chains]} {
        error "scan_stitch.tcl: $count flops on $clock need more than [llength $chains] chains of $max_length"
    }

    # Bands of equal count, from south to north.
    set by_height [lsort -integer -index 2 [lmap inst $flops { list $inst {*}[centre $inst] }]]
    set per_chain [expr {($count + [llength $chains] - 1) / [llength $chains]}]

    foreach chain $chains {
        set band [lrange $by_height 0 [expr {$per_chain - 1}]]
        set by_height [lrange $by_height $per_chain end]

        # Snake through stripes: even stripes west to east, odd ones back.
        set keyed {}
        foreach entry $band {
            lassign $entry inst x y
            set stripe [expr {$y / $stripe_height}]
            set along [expr {$stripe % 2 ? -$x : $x}]
            lappend keyed [list $inst $stripe $along]
        }
        set keyed [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
        set order [lmap entry $keyed { lindex $entry 0 }]

        set net [chain_input $chain]
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan_QN"]
                [$inst findITerm QN] connect $net
            }
        }
        chain_output $chain $net
        puts "scan_stitch.tcl: chain $chain on $clock, [llength $order] flops"
    }
}

# The port buffers are new instances, so their supply pins join the grid here.
global_connect
