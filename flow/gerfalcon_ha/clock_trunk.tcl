# ------------------------------------------------------------------------------
# clock_trunk.tcl   clk_core trunk in the spine, taps for the tree
# ------------------------------------------------------------------------------

# Runs before the tree is built. clk_core is rebuilt as a trunk in the
# spine lane, fed at its middle. Each pair's node drives both banks' clock
# pins, and each level's node a tap for the nearest registers. The tree
# builder then builds a tree under each tap net alone, and post_cts.tcl
# balances the taps against the banks' own latency.

source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] trunk.tcl]

# Spare clusters first, so that their flops hang on the taps
source $::env(SPARE_CELLS_TCL)

set db   [ord::get_db]
set port [$block findBTerm clk_core]

set loads {}
foreach iterm [[$port getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && [[$iterm getMTerm] getName] ne "CLK"} {
        error "clock_trunk.tcl: [[$iterm getInst] getName] is not clocked straight from clk_core"
    }
    lappend loads $iterm
}
foreach iterm $loads { $iterm disconnect }

# The clock trunk is fed at the middle of the spine, so that the taps of
# the outer levels share most of it, and takes a pair's pitch in one stage.
set nodes [centre_trunk clk_core [$db findMaster BUFx16f_ASAP7_75t_L] $port $lane_x $level_ys 150.0]

# The repeater below the hub sets the mean clk_core arrival at the top's
# registers, which the chip takes as the block's insertion delay and which
# stays within 5 ps of release 1.2's 457.9 ps at SS and 281.9 ps at FF. It is
# common to every tap and bank, so it moves all arrivals alike. With the
# trunk's BUFx16f in LVT the mean came to 448.8 ps at SS; in RVT to 459.0 ps,
# and to 463.2 ps at SS and 284.2 ps at FF once rows 0 and 1 were cut. On
# that routed netlist with sign-off's extraction, a BUFx24 in LVT moves every
# register's arrival by -6.5 ps at SS and -1.4 ps at FF (BUFx10: -6.1 and
# -4.2), which brings the means to about 456.7 and 282.8 ps.
#
# The swap is a setting of the level (CLOCK_HUB_REPEATER). A trunk whose hub
# lies within one stage of the root has no repeater below the hub, and a
# level that sets none keeps its trunk as built.
set hub_repeater [expr {[info exists ::env(CLOCK_HUB_REPEATER)] ? [string trim $::env(CLOCK_HUB_REPEATER)] : ""}]
set repeater [$block findInst clk_core_middle_hub_buf]
if {$hub_repeater ne ""} {
    if {$repeater eq "NULL"} {
        error "clock_trunk.tcl: CLOCK_HUB_REPEATER is $hub_repeater, but no clk_core_middle_hub_buf is on the trunk"
    }
    set master [$db findMaster $hub_repeater]
    if {$master eq "NULL"} {
        error "clock_trunk.tcl: no cell $hub_repeater for clk_core_middle_hub_buf"
    }
    $repeater swapMaster $master
    puts "clock_trunk.tcl: clk_core_middle_hub_buf is a $hub_repeater"
} else {
    puts "clock_trunk.tcl: [expr {$repeater eq "NULL" ? "no repeater below the hub" : "clk_core_middle_hub_buf kept as built"}]"
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# ::clock_taps holds the pin that each tap presents to the trunk with the
# clock pins behind it, for the balance after the tree. The banks' clock
# pins hang straight on their pair's node, being the latest sinks.
set ::clock_taps {}
set tap_master [$db findMaster BUFx12f_ASAP7_75t_L]

set groups {}
foreach iterm $loads {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
        dict lappend groups [nearest_level $inst $level_ys] $iterm
        continue
    }
    regexp {([0-9]+)$} [$inst getName] -> index
    $iterm connect [lindex $nodes [expr {$index / 2 + 1}]]
    dict set ::clock_taps $iterm [list $iterm]
}

set tap_nets {}
dict for {level members} $groups {
    lassign [centre_of [lmap iterm $members { $iterm getInst }]] x y
    set tap [add_buffer $tap_master clk_core_tap_$level $x $y]
    [$tap findITerm A] connect [lindex $nodes $level]
    set tap_net [add_net clk_core_tap_$level $tap]
    foreach iterm $members { $iterm connect $tap_net }
    lappend tap_nets [$tap_net getName]
    dict set ::clock_taps [$tap findITerm A] $members
    puts [format "clock_trunk.tcl: level %d, tap at %.1f %.1f um for %d registers" \
        $level $x $y [llength $members]]
}

keep_trunk clk_core
global_connect

# The tree builder takes the tap nets and clk_reg, and leaves the trunk.
set ::env(CTS_ARGS) [list -clk_nets [concat $tap_nets clk_reg]]
