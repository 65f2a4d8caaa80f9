# ------------------------------------------------------------------------------
# post_cts.tcl   tap balance, port budgets, timing repair
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] fences.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Bank latency
# ------------------------------------------------------------------------------

# The bank's registers see its clock pin's edge later by the tree inside it,
# which the slow timing view gives as min_ and max_clock_tree_path against
# the slew at the pin. The balance takes the midpoint at the slew that the
# trunk gives each bank. At the table's sharpest edge the figure fell 14 ps
# short of the 41 ps slew at the pins, and the banks' port registers were
# clocked up to 15 ps after the spine registers facing them.
set bank_cell ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set bank_cell [[$inst getMaster] getName]
        break
    }
}
set bank_lib [lsearch -inline $::env(SLOW_LIB_FILES) */${bank_cell}_slow.lib]
if {$bank_lib eq ""} {
    error "post_cts.tcl: no slow view of bank cell '$bank_cell' in SLOW_LIB_FILES"
}
set file [open $bank_lib]
set text [read $file]
close $file
set start [string first {pin("clk_core")} $text]
set pin   [string range $text $start [string first {pin(} $text [expr {$start + 1}]]]
set pattern {timing_type : SIDE_clock_tree_path;.*?cell_rise\(([^)]*)\) *\{[^"]*"([^"]*)"}
set ::bank_tables {}
foreach side {min max} {
    if {![regexp [string map [list SIDE $side] $pattern] $pin -> template values]} {
        error "post_cts.tcl: no ${side}_clock_tree_path on clk_core in $bank_lib"
    }
    if {![regexp "lu_table_template\\($template\\) *\\{\[^\\}\]*index_1\\(\"(\[^\"\]*)\"" $text -> slews]} {
        error "post_cts.tcl: no template $template in $bank_lib"
    }
    dict set ::bank_tables $side [list [split $slews ,] [split $values ,]]
}

proc table_value {table slew} {
    lassign $table slews values
    set last [expr {[llength $slews] - 2}]
    for {set i 0} {$i < $last && $slew > [lindex $slews [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $slews $i]
    set x1 [lindex $slews [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc bank_latency {iterm} {
    set pin  [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max_rise]
    expr {([table_value [dict get $::bank_tables min] $slew] + [table_value [dict get $::bank_tables max] $slew]) / 2}
}

# ------------------------------------------------------------------------------
# Tap balance
# ------------------------------------------------------------------------------

# The mean clock arrival behind each tap at SS, midway between early and
# late, with the bank's own latency added behind its pin.
proc arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "post_cts.tcl: no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc tap_arrivals {} {
    set arrivals {}
    dict for {head pins} $::clock_taps {
        set sum 0.0
        foreach iterm $pins { set sum [expr {$sum + [arrival $iterm]}] }
        set mean [expr {$sum / [llength $pins]}]
        if {[[[$head getInst] getMaster] isBlock]} {
            set mean [expr {$mean + [bank_latency $head]}]
        }
        dict set arrivals $head $mean
    }
    return $arrivals
}

proc tap_name {head} {
    set inst [$head getInst]
    if {[[$inst getMaster] isBlock]} { return clk_core_[$inst getName] }
    regsub {_buf$} [$inst getName] {} stem
    return $stem
}

# Early taps get delay buffers at their input, a round at a time, until
# every tap is within half a buffer of the latest. The target stays that of
# the first round, so that a tap that overshoots does not pull the others
# up after it. The trunk nets are dont_touch, so the buffers are wired by
# hand.
proc pad_tap {head master} {
    set inst [$head getInst]
    set net  [$head getNet]
    set box  [$head getBBox]
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set name [tap_name $head]_delay_[incr ::delay_count]
    set pad  [add_buffer $master $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set net_touch  [$net isDoNotTouch]
    set inst_touch [$inst isDoNotTouch]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    $head disconnect
    [$pad findITerm A] connect $net
    set pad_net [add_net $name $pad]
    $head connect $pad_net
    $net setDoNotTouch $net_touch
    $inst setDoNotTouch $inst_touch
    $pad setDoNotTouch 1
    $pad_net setDoNotTouch 1
}

set step   20.0
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set added  0
for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set arrivals [tap_arrivals]
    if {$round == 0} {
        set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    }
    set changed 0
    dict for {head mean} $arrivals {
        set count [expr {int(($latest - $mean) / $step + 0.5)}]
        for {set n 0} {$n < $count} {incr n} {
            pad_tap $head $delay_master
            incr added
            set changed 1
        }
    }
    if {!$changed} break
}

global_connect
estimate_parasitics -placement
dict for {head mean} [tap_arrivals] {
    puts [format "post_cts.tcl: %-18s %7.1f ps" [tap_name $head] $mean]
}
puts "post_cts.tcl: $added delay buffers in [expr {$round + 1}] rounds"

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Reading the constraints again moves each port delay onto the register
# nearest the mean clock arrival of the new tree.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The stage check reads the constraints ahead of the wire estimates, so its
# port delays count from a register chosen on bare wires. It read setup on
# epoch_cmd_valid 5.3 ps worse than this session did (-0.8 against +4.5 ps),
# so setup is repaired here with 10 ps in hand.
set ::env(SETUP_SLACK_MARGIN) 10

join_fences
detailed_placement
estimate_parasitics -placement
repair_timing_helper
join_fences
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
