# ------------------------------------------------------------------------------
# pins.tcl   top ports on the south and west edges
# ------------------------------------------------------------------------------

# The mesh ports lie on the south edge on M5, port 0 to port 3 from west to
# east, each in port order, with mesh_link_up at the east end. clk_core
# enters below the middle of the spine. West of it lie the scan inputs of the
# clk_core chains, scan_en and the core reset, and east of it the epoch
# sideband, since the epoch controller stands on the spine, and the scan
# outputs. The register port, clk_reg and the clk_reg chain lie on the west
# edge, on M4, within the south strip.

source [file join [file dirname [info script]] geometry.tcl]

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------

# Ports of a group in the order of the port list, bus bits from 0 upward.
proc ports_matching {patterns} {
    set found {}
    foreach pattern $patterns {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {$name in $found || ![string match $pattern $name]} continue
            set bit 0
            regexp {\[([0-9]+)\]$} $name -> bit
            lappend bits [list $bit $name]
        }
        lappend found {*}[lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }]
    }
    return $found
}

proc mesh_port {p} {
    ports_matching [list mesh_req${p}_valid mesh_req${p}_data* mesh_req${p}_credit \
        mesh_rsp${p}_valid mesh_rsp${p}_data*]
}

set reg_chain [expr {[llength [ports_matching scan_in*]] - 1}]
set core_scan_in  [lrange [ports_matching scan_in*]  0 end-1]
set core_scan_out [lrange [ports_matching scan_out*] 0 end-1]

# PIN_SCAN_SLOTS keeps room for that many clk_core chain ports on each side,
# so that a product with fewer chains puts every other pin where the
# eight-bank product has it. An empty name is a slot left free.
set scan_slots [expr {[info exists ::env(PIN_SCAN_SLOTS)] && $::env(PIN_SCAN_SLOTS) ne ""
                      ? $::env(PIN_SCAN_SLOTS) : [llength $core_scan_in]}]
if {$scan_slots < [llength $core_scan_in]} {
    error "pins.tcl: PIN_SCAN_SLOTS $scan_slots is less than the [llength $core_scan_in] clk_core chains"
}
set free_slots [lrepeat [expr {$scan_slots - [llength $core_scan_in]}] ""]

set south_west [concat [mesh_port 0] [mesh_port 1] $core_scan_in $free_slots scan_en rst_core_n]
set south_east [concat \
    [ports_matching {epoch_cmd_valid epoch_cmd_op* epoch_cmd_ready \
                     epoch_evt_valid epoch_evt_code* epoch_evt_ready}] \
    $core_scan_out $free_slots [mesh_port 2] [mesh_port 3] mesh_link_up]

set west [concat [ports_matching {reg_req reg_write reg_addr* reg_wdata*}] \
    clk_reg rst_reg_n [ports_matching {reg_ack reg_rdata*}] \
    "scan_in\[$reg_chain\]" "scan_out\[$reg_chain\]"]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Pins of a list are spread evenly between two points of an edge, each on
# the nearest track. South pins are on M5 and west pins on M4, whose tracks
# both lie 0.048 um apart from 0.012 um.
proc spread {names edge from to} {
    set pitch  0.048
    set offset 0.012
    set depth  0.24
    set step [expr {($to - $from) / double([llength $names])}]
    set index 0
    foreach name $names {
        if {$name eq ""} {
            incr index
            continue
        }
        if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
            error "pins.tcl: no port $name"
        }
        set along [expr {$from + ($index + 0.5) * $step}]
        set track [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        if {$edge eq "south"} {
            place_pin -pin_name $name -layer M5 -location [list $track 0] \
                -pin_size [list 0.024 $depth] -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer M4 -location [list 0 $track] \
                -pin_size [list $depth 0.024] -force_to_die_boundary
        }
        incr index
    }
    return $step
}

# clk_core stands alone below the middle of the spine, with 2 um clear on
# either side.
set spine_middle [expr {($spine_x0 + $spine_x1) / 2}]
spread clk_core south [expr {$spine_middle - 1}] [expr {$spine_middle + 1}]

set south_step_west [spread $south_west south $edge_margin [expr {$spine_middle - 2}]]
set south_step_east [spread $south_east south [expr {$spine_middle + 2}] [expr {$die_width - $edge_margin}]]
set west_step       [spread $west west 1.0 [expr {$south_strip - 1.0}]]

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

set placed [concat clk_core $south_west $south_east $west]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        error "pins.tcl: port [$bterm getName] belongs to no pin group"
    }
}

puts [format "pins.tcl: %d south pins, %.3f and %.3f um apart; %d west pins, %.3f um apart" \
    [llength [lsearch -all -inline -not -exact [concat clk_core $south_west $south_east] ""]] \
    $south_step_west $south_step_east [llength $west] $west_step]
