# ------------------------------------------------------------------------------
# scan_enable_tree.tcl   scan enable trunk up the spine
# ------------------------------------------------------------------------------

# Runs before repair at placement. Global placement buffered scan_en as a
# long chain to the north banks, so those cells are taken out and the net
# is rebuilt as a trunk up the spine lane. Each pair's node drives both
# banks' scan_en pins, and a tap at each level drives a tree of buffers to
# the nearest scan flops. Repair alone had left slews of 160 ps there.

source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] trunk.tcl]

set db   [ord::get_db]
set port [$block findBTerm $::env(SCAN_ENABLE)]

# ------------------------------------------------------------------------------
# Loads behind placement's buffers
# ------------------------------------------------------------------------------

# Placement buffers with buffers and with pairs of inverters. Every load must
# come out uninverted.
set loads {}
set buffers {}
set nets [list [list [$port getNet] 0]]
while {[llength $nets]} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master -> kind]} {
            lappend buffers $inst
            lappend nets [list [[$inst findITerm Y] getNet] [expr {$kind eq "BUF" ? $inverted : !$inverted}]]
        } elseif {$inverted} {
            error "scan_enable_tree.tcl: [$inst getName] takes scan_en inverted"
        } else {
            lappend loads $iterm
        }
    }
}

# Each scan flop and each bank must be among them.
set expected 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} { incr expected }
}
if {[llength $loads] != $expected} {
    error "scan_enable_tree.tcl: scan_en reaches [llength $loads] pins, not the $expected of the scan flops and banks"
}

foreach iterm $loads { $iterm disconnect }
foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
}

# ------------------------------------------------------------------------------
# Trunk and taps
# ------------------------------------------------------------------------------

set nodes [spine_trunk scan_en [$db findMaster BUFx16f_ASAP7_75t_L] $port $lane_x $level_ys 150.0]

# Bank pins hang on the node of their pair, level 1 being the south pair.
set groups {}
foreach iterm $loads {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        regexp {([0-9]+)$} [$inst getName] -> index
        $iterm connect [lindex $nodes [expr {$index / 2 + 1}]]
    } else {
        dict lappend groups [nearest_level $inst $level_ys] $iterm
    }
}

set tap_master [$db findMaster BUFx12f_ASAP7_75t_L]
dict for {level members} $groups {
    lassign [centre_of [lmap iterm $members { $iterm getInst }]] x y
    set tap [add_buffer $tap_master scan_en_tap_$level $x $y]
    [$tap findITerm A] connect [lindex $nodes $level]
    set tap_net [add_net scan_en_tap_$level $tap]
    set buffers [fanout_tree scan_en_$level $tap_net $members]
    puts [format "scan_enable_tree.tcl: level %d, tap at %.1f %.1f um, %d buffers for %d scan enables" \
        $level $x $y $buffers [llength $members]]
}

keep_trunk scan_en
global_connect
puts "scan_enable_tree.tcl: [llength $buffers] placement buffers and inverters removed"
