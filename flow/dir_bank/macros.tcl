# ------------------------------------------------------------------------------
# macros.tcl   bank memories in two rows with facing pin channels
# ------------------------------------------------------------------------------

# Each memory has its pins on its west edge (R0). In a row, the two halves of
# a way face each other across a 10 um channel, two ways a row, and the log
# pair faces across 6 um at the east end. The west end of each row is left
# free for the datapath and the pin band. The north row is the south row
# mirrored about the horizontal axis.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set west   [expr {[$core xMin] / double($dbu)}]
set east   [expr {[$core xMax] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set top    [expr {[$core yMax] / double($dbu)}]

set site_width  0.054
set track_pitch 0.048

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}

set directory  [instances_of fakeregfile_128x64]
set log_old    [instances_of fakeram_256x64]
set log_record [instances_of fakeram7_256x32]

if {[llength $directory] != 8 || [llength $log_old] != 2 || [llength $log_record] != 2} {
    error "macros.tcl: expected 8 + 2 + 2 memories, found\
        [llength $directory] + [llength $log_old] + [llength $log_record]"
}

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

# Entries run from the east edge westward: instance, pin side, gap to the next.
# Sorted by name, consecutive directory instances are the two halves of a way.
set rows [list \
    south [list \
        [lindex $log_record 0] west 6 \
        [lindex $log_old 0]    east 0 \
        [lindex $directory 1]  west 10 \
        [lindex $directory 0]  east 0 \
        [lindex $directory 3]  west 10 \
        [lindex $directory 2]  east 0] \
    north [list \
        [lindex $log_record 1] west 6 \
        [lindex $log_old 1]    east 0 \
        [lindex $directory 5]  west 10 \
        [lindex $directory 4]  east 0 \
        [lindex $directory 7]  west 10 \
        [lindex $directory 6]  east 0]]

set channels {}

# Memories placed back to back stood 10 nm apart on the site grid, and their
# obstructions broke the spacing rule on M1 to M3. Each such joint moves the
# memories west of it by three M3 and M5 pitches, so that every pin keeps its
# place among the vertical tracks. A shift of one site instead left hundreds
# of router violations at the pins.
set joint_shift 0.144

set m5        [[[ord::get_db] getTech] findLayer M5]
set pin_strip 0.1

foreach {row entries} $rows {
    set east_edge $east
    set shift 0
    set previous {}
    foreach {name pins gap} $entries {
        set inst   [$block findInst $name]
        set master [$inst getMaster]
        set w [expr {[$master getWidth] / double($dbu)}]
        set h [expr {[$master getHeight] / double($dbu)}]

        set site_x [expr {floor(($east_edge - $w) / $site_width) * $site_width}]
        if {$previous ne "" && [lindex $previous 2] == 0} {
            set shift [expr {$shift + $joint_shift}]
        }
        set x [expr {$site_x - $shift}]

        # Pins land on M4 tracks, which sit at 0.012 um plus a multiple of
        # 0.048 um. In the north row the flip moves them, so the macro's
        # origin shifts by half a pitch.
        if {$row eq "south"} {
            set y [expr {ceil($bottom / $track_pitch) * $track_pitch}]
            set orientation [expr {$pins eq "west" ? "R0" : "MY"}]
        } else {
            set y [expr {floor(($top - $h - 0.024) / $track_pitch) * $track_pitch + 0.024}]
            set orientation [expr {$pins eq "west" ? "MX" : "R180"}]
        }

        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus LOCKED

        # M5 is barred over a strip along the pin edge, so that the router
        # reaches the pins on M4 from the channel. Vias dropped onto pins
        # from M5 broke the spacing rules to the memories' M4 supply bars.
        set strip_x [expr {$pins eq "west" ? $x : $x + $w - $pin_strip}]
        odb::dbObstruction_create $block $m5 \
            [expr {round($strip_x * $dbu)}] [expr {round($y * $dbu)}] \
            [expr {round(($strip_x + $pin_strip) * $dbu)}] [expr {round(($y + $h) * $dbu)}]

        if {$previous ne ""} {
            lassign $previous facing_x facing_h facing_gap
            if {$facing_gap > 0} {
                set channel_h [expr {min($h, $facing_h)}]
                if {$row eq "south"} {
                    lappend channels [list [expr {$x + $w}] $y $facing_x [expr {$y + $channel_h}]]
                } else {
                    set y_top [expr {$y + $h}]
                    lappend channels [list [expr {$x + $w}] [expr {$y_top - $channel_h}] $facing_x $y_top]
                }
            }
        }
        set previous [list $x $h $gap]
        set east_edge [expr {$site_x - $gap}]
    }
    set east_edge [expr {$east_edge - $shift}]
    puts "macros.tcl: $row row ends [format %.2f [expr {$east_edge - $west}]] um from the west edge"
}

# ------------------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------------------

# Soft blockages keep the global placer out of the pin channels, which the
# memories' nets need, while repair and hold buffers may still stand there.
foreach channel $channels {
    create_blockage -region $channel -soft
    puts "macros.tcl: soft blockage [lmap value $channel {format %.3f $value}]"
}
