# ------------------------------------------------------------------------------
# check_floorplan.tcl   floorplan and scan targets of a placed level
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Specification, 8 Floorplan. The four-bank derivative's levels keep the
# eight-bank product's targets where plan and specification give no other.
set kind_of       {dir_bank bank dir_bank4 bank gerfalcon_ha top gerfalcon_ha4 top}
set max_layer_of  {bank M5 top M7}
set bank_count_of {gerfalcon_ha 8 gerfalcon_ha4 4}

# Specification, 8.1 Bank
set start_utilisation  0.63
set utilisation_margin 0.03
set aspect_low         1.3
set aspect_high        1.7
set macro_count        12
set way_channel        10.0
set log_channel        6.0
set channel_tolerance  0.5

# Bank pin groups from south to north, each sorted by name
set bank_pin_order {rsp_* sts_* scan_out* clk_core rst_core_n scan_en scan_in* ctl_* req_*}

# Specification, 8.2 Top
set edge_margin   2.16
set north_margin  2.16
set south_strip   30.0
set spine_width   80.0
set bank_channel  6.0
set die_tolerance 0.5

# Requirements, 5 Floorplan
set max_channel 12.0

# Specification, 8.3 TSV field
set tsv_size      36.0
set tsv_height    0.40
set tsv_west      12.0
set tsv_tolerance 0.1
set tsv_layers    {M1 M2 M3 M4}

# Specification, 8.4 Pins
set reg_reach 60.0

# Specification, 7 Test
set max_chain 2000

# ------------------------------------------------------------------------------
# Reporting
# ------------------------------------------------------------------------------

set failures 0

proc report {ok check measured target} {
    if {!$ok} { incr ::failures }
    puts [format "%-5s %-27s %-50s %s" [expr {$ok ? "PASS" : "FAIL"}] $check $measured $target]
}

proc finish {} {
    puts "$::failures failed"
    exit [expr {$::failures > 0}]
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

foreach name {CHECK_LEFS CHECK_DEF CHECK_CONFIG} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        report 0 "input $name" "not set" "a file"
        finish
    }
}
foreach path [concat $::env(CHECK_LEFS) $::env(CHECK_DEF) $::env(CHECK_CONFIG)] {
    if {![file readable $path]} {
        report 0 "input [file tail $path]" "missing: $path" "readable"
        finish
    }
}

foreach id {127 128 130 131 132 133 134 227 394} { suppress_message ODB $id }
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set level [$block getName]

# CHECK_CONFIG lists the level's settings first and then those it includes,
# so that the first value found is the one in force.
set config ""
foreach path $::env(CHECK_CONFIG) {
    set file [open $path]
    append config [read $file] \n
    close $file
}

puts "$level: [file normalize $::env(CHECK_DEF)]"

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# Value of an exported setting in config.mk, or "" when there is none
proc setting {name} {
    foreach line [split $::config \n] {
        if {[regexp "^\\s*export\\s+$name\\s*\[:?\]?=\\s*(\\S.*?)\\s*$" $line -> value]} {
            return $value
        }
    }
    return ""
}

proc microns {rect} {
    lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
        expr {$value / double($::dbu)}
    }
}

proc box {object} { microns [$object getBBox] }

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc um {value} { format %.3f $value }

# The first names of a list of offenders
proc first_names {names} {
    if {$names eq ""} return
    return ": [join [lrange $names 0 1] {, }][expr {[llength $names] > 2 ? " ..." : ""}]"
}

proc is_fixed {inst} { expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} }

# Edge of a placed instance that holds its signal pins
proc pin_side {inst} {
    lassign [box $inst] x0 y0 x1 y1
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        lassign [box $iterm] px0 py0 px1 py1
        set sum [expr {$sum + ($px0 + $px1) / 2}]
        incr count
    }
    if {$count == 0} { return none }
    expr {$sum / $count < ($x0 + $x1) / 2 ? "west" : "east"}
}

# Area of cells and macros over the core, taps left out
proc utilisation {masters} {
    set area 0.0
    foreach master $masters {
        if {[$master getType] eq "CORE_WELLTAP"} continue
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    set core [$::block getCoreArea]
    expr {$area / ([$core dx] * double([$core dy]))}
}

# Position of the first key that is smaller than the one before, or -1
proc order_break {keys} {
    for {set index 1} {$index < [llength $keys]} {incr index} {
        if {[lindex $keys $index] < [lindex $keys $index-1]} { return $index }
    }
    return -1
}

lassign [microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set die_width  [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

if {![dict exists $kind_of $level]} {
    report 0 "design" $level [join [dict keys $kind_of] ", "]
    finish
}
set kind [dict get $kind_of $level]
set max_layer [setting MAX_ROUTING_LAYER]
report [expr {$max_layer eq [dict get $max_layer_of $kind]}] "MAX_ROUTING_LAYER" \
    [expr {$max_layer eq "" ? "not set" : $max_layer}] [dict get $max_layer_of $kind]

# ------------------------------------------------------------------------------
# Bank
# ------------------------------------------------------------------------------

if {$kind eq "bank"} {

    # Utilisation

    # The outline was sized for the cells after the scan swap, which the
    # floorplan DEF holds, so the start figure is taken from its components.
    # CHECK_START_DEF names another floorplan DEF where needed.
    set start_def [file join [file dirname $::env(CHECK_DEF)] 2_floorplan.def]
    if {[info exists ::env(CHECK_START_DEF)]} { set start_def $::env(CHECK_START_DEF) }
    set masters {}
    set unknown {}
    if {[file readable $start_def]} {
        set file [open $start_def]
        set section ""
        while {[gets $file line] >= 0} {
            if {[regexp {^(COMPONENTS|END COMPONENTS)} $line -> section]} continue
            if {$section eq "COMPONENTS" && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
                set master [$db findMaster $name]
                if {$master eq "NULL"} { lappend unknown $name } else { lappend masters $master }
            }
        }
        close $file
    }
    set start [expr {$masters eq "" ? 0 : [utilisation $masters]}]
    report [expr {$masters ne "" && $unknown eq "" && abs($start - $start_utilisation) <= $utilisation_margin}] \
        "start utilisation" \
        [expr {$masters eq "" ? "no components read from $start_def" : [format "%.1f %%, %d cells %s" [expr {$start * 100}] [llength $masters] [lsort -unique $unknown]]}] \
        [format "%.0f +- %.0f %%" [expr {$start_utilisation * 100}] [expr {$utilisation_margin * 100}]]
    set placed_utilisation [utilisation [lmap inst [$block getInsts] { $inst getMaster }]]
    puts [format "%-5s %-27s %.1f %%, repair included" INFO "placed utilisation" [expr {$placed_utilisation * 100}]]

    set aspect [expr {$die_height / $die_width}]
    report [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] "aspect ratio" \
        [format "%.2f, %s wide, %s tall" $aspect [um $die_width] [um $die_height]] \
        "$aspect_low to $aspect_high, long side vertical"

    # Pins

    set pins {}
    set off_edge {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
        lassign [box $bterm] x0 y0 x1 y1
        if {$x0 > $die_x0} { lappend off_edge [$bterm getName] }
        lappend pins [list [$bterm getName] $y0]
    }
    report [expr {$pins ne "" && $off_edge eq ""}] "signal pins west" \
        "[expr {[llength $pins] - [llength $off_edge]}] of [llength $pins] on the west edge[first_names $off_edge]" \
        "all on the spine-facing west edge"

    set expected {}
    foreach pattern $bank_pin_order {
        set members {}
        foreach entry $pins {
            set name [lindex $entry 0]
            if {[string match $pattern $name] && $name ni $expected} { lappend members $name }
        }
        lappend expected {*}[lsort -dictionary $members]
    }
    set placed [lmap entry [lsort -real -index 1 $pins] { lindex $entry 0 }]
    set wrong [lsearch -exact -not [lmap name $placed other $expected { expr {$name eq $other} }] 1]
    report [expr {$pins ne "" && $wrong < 0}] "pin order" \
        [expr {$wrong < 0 ? "[llength $placed] pins in order" : "pin $wrong is [lindex $placed $wrong], not [lindex $expected $wrong]"}] \
        "[join $bank_pin_order {, }] from the south"

    # Macros

    lassign [microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
    set macros {}
    set loose {}
    set rows {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend macros $inst
        if {![is_fixed $inst]} { lappend loose [$inst getName] }
        lassign [box $inst] x0 y0 x1 y1
        if {abs($y0 - $core_y0) <= $channel_tolerance} {
            dict set rows $inst south
        } elseif {abs($y1 - $core_y1) <= $channel_tolerance} {
            dict set rows $inst north
        } else {
            dict set rows $inst none
        }
    }
    report [expr {[llength $macros] == $macro_count && $loose eq ""}] "macros fixed" \
        "[llength $macros] macros, [expr {[llength $macros] - [llength $loose]}] FIXED" \
        "$macro_count, all FIXED"

    set row_counts [lmap side {south north none} { llength [lsearch -all [dict values $rows] $side] }]
    report [expr {[lindex $row_counts 2] == 0 && $macros ne ""}] "macro rows" \
        [format "%d south, %d north, %d elsewhere" {*}$row_counts] "all on the north or south core edge"

    # The two halves of way w are directory macros 2w and 2w+1, and a log
    # pair is the code and word macros of one g_pair.
    set pairs {}
    foreach inst $macros {
        if {[regexp {g_macro\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
            dict lappend pairs "way [expr {$index / 2}] channel" $inst
        } elseif {[regexp {g_pair\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
            dict lappend pairs "log pair $index channel" $inst
        }
    }
    if {[dict size $pairs] == 0} { report 0 "pin channels" "no directory or log macros" "4 ways, 2 log pairs" }
    dict for {pair members} $pairs {
        set width [expr {[string match way* $pair] ? $way_channel : $log_channel}]
        set target "$width +- $channel_tolerance um, pins facing"
        if {[llength $members] != 2} {
            report 0 $pair "[llength $members] macros" $target
            continue
        }
        lassign [lsort -real -index 1 [lmap inst $members { list $inst [lindex [box $inst] 0] }]] west east
        set west [lindex $west 0]
        set east [lindex $east 0]
        set gap [expr {[lindex [box $east] 0] - [lindex [box $west] 2]}]
        set ok [expr {abs($gap - $width) <= $channel_tolerance
            && [pin_side $west] eq "east" && [pin_side $east] eq "west"
            && [dict get $rows $west] eq [dict get $rows $east] && [dict get $rows $west] ne "none"}]
        report $ok $pair \
            "[um $gap] um, [dict get $rows $west] row, [$west getOrient] pins [pin_side $west] | [$east getOrient] pins [pin_side $east]" \
            $target
    }
}

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

if {$kind eq "top"} {
    set bank_count [dict get $bank_count_of $level]

    # Banks

    set banks {}
    foreach inst [$block getInsts] {
        if {[regexp {^u_bank_([0-9]+)$} [$inst getName] -> index]} { dict set banks $index $inst }
    }
    set loose [lmap inst [dict values $banks] { expr {[is_fixed $inst] ? [continue] : [$inst getName]} }]
    report [expr {[dict size $banks] == $bank_count && $loose eq ""}] "banks fixed" \
        "[dict size $banks] banks, [expr {[dict size $banks] - [llength $loose]}] FIXED" \
        "u_bank_0 to u_bank_[expr {$bank_count - 1}], all FIXED"
    if {[dict size $banks] != $bank_count} finish

    # Pair k is u_bank_2k in the west column and u_bank_2k+1 in the east.
    set mirrored {R0 MY MY R0 MX R180 R180 MX}
    set spine_x0 $die_x1
    set spine_x1 $die_x0
    for {set pair 0} {$pair < $bank_count / 2} {incr pair} {
        set west [dict get $banks [expr {2 * $pair}]]
        set east [dict get $banks [expr {2 * $pair + 1}]]
        lassign [box $west] wx0 wy0 wx1 wy1
        lassign [box $east] ex0 ey0 ex1 ey1
        set spine_x0 [expr {min($spine_x0, $wx1)}]
        set spine_x1 [expr {max($spine_x1, $ex0)}]
        set ok [expr {$wy0 == $ey0 && $wx1 < $ex0
            && [dict exists $mirrored [$west getOrient]]
            && [dict get $mirrored [$west getOrient]] eq [$east getOrient]
            && [pin_side $west] eq "east" && [pin_side $east] eq "west"}]
        report $ok "pair $pair" \
            "y [um $wy0] / [um $ey0], [$west getName] [$west getOrient] pins [pin_side $west] | [$east getName] [$east getOrient] pins [pin_side $east]" \
            "level, mirrored, pins facing the spine"
    }

    # Outline

    set bank_master [[dict get $banks 0] getMaster]
    set bank_width  [expr {[$bank_master getWidth] / double($dbu)}]
    set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
    set planned_width  [expr {2 * $edge_margin + 2 * $bank_width + $spine_width}]
    set pairs          [expr {$bank_count / 2}]
    set planned_height [expr {$south_strip + $pairs * $bank_height + ($pairs - 1) * $bank_channel + $north_margin}]
    report [expr {abs($die_width - $planned_width) <= $die_tolerance
                  && abs($die_height - $planned_height) <= $die_tolerance}] "die size" \
        "[um $die_width] x [um $die_height] um, spine [um [expr {$spine_x1 - $spine_x0}]] um" \
        "[um $planned_width] x [um $planned_height] +- $die_tolerance um"

    set widest 0.0
    foreach column {0 1} {
        set boxes {}
        dict for {index inst} $banks {
            if {$index % 2 == $column} { lappend boxes [box $inst] }
        }
        set boxes [lsort -real -index 1 $boxes]
        for {set row 1} {$row < [llength $boxes]} {incr row} {
            set widest [expr {max($widest, [lindex $boxes $row 1] - [lindex $boxes $row-1 3])}]
        }
    }
    report [expr {$widest <= $max_channel}] "channels between banks" "[um $widest] um widest" "at most $max_channel um"

    # TSV field

    set tsv_x [expr {$die_x0 + $die_width / 2 - $tsv_west}]
    set tsv_y [expr {$die_y0 + $tsv_height * $die_height}]
    set field [list [expr {$tsv_x - $tsv_size / 2}] [expr {$tsv_y - $tsv_size / 2}] \
                    [expr {$tsv_x + $tsv_size / 2}] [expr {$tsv_y + $tsv_size / 2}]]
    set field_target "$tsv_size um square at ([um $tsv_x], [um $tsv_y]) +- $tsv_tolerance"

    foreach layer_name $tsv_layers {
        set found {}
        foreach obstruction [$block getObstructions] {
            set layer [[$obstruction getBBox] getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq $layer_name && [overlaps [box $obstruction] $field]} {
                set found [box $obstruction]
            }
        }
        if {$found eq ""} {
            report 0 "TSV routing blockage $layer_name" "none" $field_target
            continue
        }
        set ok 1
        foreach value $found target $field {
            if {abs($value - $target) > $tsv_tolerance} { set ok 0 }
        }
        lassign $found x0 y0 x1 y1
        report $ok "TSV routing blockage $layer_name" \
            "[um [expr {$x1 - $x0}]] x [um [expr {$y1 - $y0}]] um at ([um [expr {($x0 + $x1) / 2}]], [um [expr {($y0 + $y1) / 2}]])" \
            $field_target
    }

    # The placement blockage is widened to whole sites and rows, so it must
    # hold the field with at most one row height to spare on each side.
    set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
    set ok 0
    set measured "none"
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] || ![overlaps [box $blockage] $field]} continue
        lassign [box $blockage] x0 y0 x1 y1
        set measured "[um [expr {$x1 - $x0}]] x [um [expr {$y1 - $y0}]] um at ([um [expr {($x0 + $x1) / 2}]], [um [expr {($y0 + $y1) / 2}]])"
        set spare [lmap edge [list $x0 $y0 $x1 $y1] target $field sign {1 1 -1 -1} {
            expr {$sign * ($target - $edge)}
        }]
        if {[tcl::mathfunc::min {*}$spare] >= -1e-6 && [tcl::mathfunc::max {*}$spare] <= $row_height} {
            set ok 1
            break
        }
    }
    report $ok "TSV placement blockage" $measured "hard, holds the field, at most a row over"

    set inside [lmap inst [$block getInsts] { expr {[overlaps [box $inst] $field] ? [$inst getName] : [continue]} }]
    report [expr {$inside eq ""}] "cells in TSV field" "[llength $inside][first_names $inside]" "none"

    set rails 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$shape getTechLayer] getName]]
                }
                if {([lindex $layers 0] in $tsv_layers || [lindex $layers end] in $tsv_layers)
                    && [overlaps [microns $shape] $field]} { incr rails }
            }
        }
    }
    report [expr {$rails == 0}] "supply shapes in TSV field" "$rails on [join $tsv_layers ,]" "none"

    # Pins

    set south {}
    set off_south {}
    set west {}
    set off_west {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        lassign [box $bterm] x0 y0 x1 y1
        if {[string match mesh_* $name] || [string match epoch_* $name]} {
            lappend south [list $name $x0]
            if {$y0 > $die_y0} { lappend off_south $name }
        }
        if {[string match reg_* $name] || $name in {clk_reg rst_reg_n}} {
            lappend west $y1
            if {$x0 > $die_x0 || $y1 - $die_y0 > $reg_reach} { lappend off_west $name }
        }
    }
    report [expr {$south ne "" && $off_south eq ""}] "mesh and epoch pins south" \
        "[expr {[llength $south] - [llength $off_south]}] of [llength $south] on the south edge[first_names $off_south]" \
        "all on the south edge"
    set reach [expr {$west eq "" ? 0 : [tcl::mathfunc::max {*}$west] - $die_y0}]
    report [expr {$west ne "" && $off_west eq ""}] "register pins west" \
        "[expr {[llength $west] - [llength $off_west]}] of [llength $west] in place, up to [um $reach] um[first_names $off_west]" \
        "all on the west edge, within $reg_reach um of the corner"

    # Mesh ports 0 to 3 from the west, each port and the sideband in the
    # order of the port list.
    set mesh_signals  {req_valid req_data req_credit rsp_valid rsp_data}
    set epoch_signals {epoch_cmd_valid epoch_cmd_op epoch_cmd_ready epoch_evt_valid epoch_evt_code epoch_evt_ready}
    set mesh_keys  {}
    set epoch_keys {}
    foreach entry [lsort -real -index 1 $south] {
        set name [regsub {\[[0-9]+\]$} [lindex $entry 0] ""]
        if {[regexp {^mesh_(req|rsp)([0-9]+)_(.*)$} $name -> direction port signal]} {
            set signal [lsearch -exact $mesh_signals ${direction}_$signal]
            lappend mesh_keys [expr {$signal < 0 ? -1 : $port * 10 + $signal}]
        } elseif {[string match epoch_* $name]} {
            lappend epoch_keys [lsearch -exact $epoch_signals $name]
        }
    }
    foreach check {"mesh port order" "sideband order"} keys [list $mesh_keys $epoch_keys] \
            target {"port 0 to 3 from the west, each in list order" "port list order from the west"} {
        set position [order_break $keys]
        report [expr {$keys ne "" && $position < 0 && -1 ni $keys}] $check \
            [expr {$position < 0 ? "[llength $keys] pins in order" : "pin $position from the west out of order"}] \
            $target
    }
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set max_length [setting SCAN_MAX_LENGTH]
report [expr {[string is integer -strict $max_length] && $max_length <= $max_chain}] "SCAN_MAX_LENGTH" \
    [expr {$max_length eq "" ? "not set" : $max_length}] "at most $max_chain"

# SCAN_DOMAINS gives the chains of each clock, as in clk_core:0,1.
set domains [setting SCAN_DOMAINS]
set clock_of {}
set unparsed {}
foreach domain $domains {
    if {[regexp {^([^:]+):([0-9,]+)$} $domain -> clock chain_list]} {
        foreach chain [split $chain_list ,] { dict set clock_of $chain $clock }
    } else {
        lappend unparsed $domain
    }
}
report [expr {$clock_of ne "" && $unparsed eq ""}] "SCAN_DOMAINS" \
    [expr {$domains eq "" ? "not set" : $domains}] "clock:chain,chain for each clock"

# Synchronizer wrappers name their two flops stage_first and stage_second.
set scan_flops {}
set plain_flops {}
set synchronizers {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name] && ![string match SDF* $master_name]} continue
    if {[string match DFFASRHQN* $master_name] || [string match *_sync.stage_* [$inst getName]]} {
        lappend synchronizers $inst
    } elseif {[string match SDF* $master_name]} {
        lappend scan_flops $inst
    } else {
        lappend plain_flops $inst
    }
}
report [expr {$plain_flops eq "" && $scan_flops ne ""}] "scan flops" \
    "[llength $scan_flops] scan, [llength $plain_flops] plain, [llength $synchronizers] synchronizer" \
    "every flop but the synchronizers"

# Cells that a scan path may pass through after repair
proc is_repeater {master_name} {
    expr {[string match BUF* $master_name] || [string match INV* $master_name] || [string match HB* $master_name]}
}

# Scan loads behind a net and its repeaters: a scan flop's SI, a bank's
# scan_in pin or a scan_out port
proc scan_loads {net} {
    set loads {}
    set pending [list $net]
    array set seen {}
    while {$pending ne ""} {
        set pending [lassign $pending net]
        if {[info exists seen($net)]} continue
        set seen($net) 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend loads [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* [$master getName]] && $pin eq "SI"} {
                lappend loads [list flop $inst]
            } elseif {[$master isBlock] && [string match scan_in* $pin]} {
                lappend loads [list bank $inst $pin]
            } elseif {[is_repeater [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
    return $loads
}

# Clock port behind a clock net, through repeaters and clock gates
proc clock_port {net} {
    set start $net
    if {[info exists ::clock_ports($start)]} { return $::clock_ports($start) }
    set port ""
    for {set depth 0} {$depth < 32 && $net ne "NULL" && $port eq ""} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set next [$input getNet] }
            }
        }
        set net $next
    }
    set ::clock_ports($start) $port
    return $port
}

# Chains

set chains [dict keys $clock_of]
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} { lappend chains $chain }
}
if {$chains eq ""} { report 0 "scan chains" "no scan_in ports" "one chain a scan_in port" }

array set on_chain {}
foreach chain [lsort -integer -unique $chains] {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set flops {}
    set banks_passed {}
    set end "open, no scan_in\[$chain\] net"
    array unset visited
    while {$net ne "NULL"} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set end [expr {$loads eq "" ? "open" : "at [join [lmap load $loads { lindex $load end }] { and }]"}]
            break
        }
        lassign [lindex $loads 0] kind object pin
        if {$kind eq "port"} {
            set end "at $object"
            break
        }
        if {[info exists visited($object)]} {
            set end "in a loop"
            break
        }
        set visited($object) 1
        if {$kind eq "flop"} {
            lappend flops $object
            set net [[$object findITerm QN] getNet]
        } else {
            lappend banks_passed [$object getName]
            set net [[$object findITerm [string map {scan_in scan_out} $pin]] getNet]
        }
        set end "open"
    }
    foreach inst $flops { incr on_chain($inst) }
    set clocks [lsort -unique [lmap inst $flops { clock_port [[$inst findITerm CLK] getNet] }]]
    set out "at scan_out\[$chain\]"

    # Chains 2b and 2b+1 of the top run through bank u_bank_b.
    if {[dict exists $clock_of $chain]} {
        set clock [dict get $clock_of $chain]
        set ok [expr {$end eq $out && $banks_passed eq "" && $flops ne ""
            && [llength $flops] <= $max_chain && $clocks eq [list $clock]}]
        report $ok "chain $chain" \
            "[llength $flops] flops on [expr {$clocks eq "" ? "no clock" : [join $clocks ,]}], ends $end" \
            "at most $max_chain flops, $clock only, ends $out"
    } else {
        set bank "u_bank_[expr {$chain / 2}]"
        report [expr {$end eq $out && $flops eq "" && $banks_passed eq [list $bank]}] "chain $chain" \
            "through [expr {$banks_passed eq "" ? "no bank" : [join $banks_passed ,]}], [llength $flops] flops, ends $end" \
            "through $bank alone, ends $out"
    }
}

set missing [lmap inst $scan_flops { expr {[info exists on_chain($inst)] ? [continue] : 1} }]
set twice [lmap {inst count} [array get on_chain] { expr {$count > 1 ? 1 : [continue]} }]
report [expr {$missing eq "" && $twice eq ""}] "scan flops on chains" \
    "[expr {[llength $scan_flops] - [llength $missing]}] of [llength $scan_flops], [llength $twice] twice" \
    "every scan flop on exactly one chain"

set chained [lmap inst $synchronizers { expr {[info exists on_chain($inst)] ? [$inst getName] : [continue]} }]
report [expr {$chained eq ""}] "synchronizers off chains" \
    "[llength $chained] of [llength $synchronizers] on a chain[first_names $chained]" \
    "none on a chain"

finish
