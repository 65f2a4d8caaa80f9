# ------------------------------------------------------------------------------
# pre_cts.tcl   memory clock pins off the clock net
# ------------------------------------------------------------------------------

# The tree builder would give the memories a tree of their own, clocked well
# ahead of the registers, so their clock pins are taken off the net here and
# hung on the register tree in post_cts.tcl.

set ::memory_clock_pins {}

foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
        if {![get_property $pin is_clock]} continue
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        if {[$iterm getNet] eq "NULL"} continue
        lappend ::memory_clock_pins $iterm
        $iterm disconnect
    }
}

puts "pre_cts.tcl: [llength $::memory_clock_pins] memory clock pins taken off the clock net"

# The pin channels were closed to placement by place_channels.tcl. Their
# soft blockages stay.
set opened 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} continue
    odb::dbBlockage_destroy $blockage
    incr opened
}
puts "pre_cts.tcl: $opened pin channels opened again"

# Spare clusters, with the channels open
source $::env(SPARE_CELLS_TCL)
