# ------------------------------------------------------------------------------
# place_report.tcl   timing and cell summary after detailed placement
# ------------------------------------------------------------------------------

# Runs as the detailed-placement hook, on placement parasitics. Writes
# 3_place_timing.rpt with the worst endpoints, each with its start, its end,
# the units they lie in and the cells between them.

set report $::env(REPORTS_DIR)/3_place_timing.rpt
set path_count 15

# Top-level unit of an instance: the first part of its flat name. Cells that
# the flow added have no unit of the RTL.
proc unit_of {name} {
    set name [string trimleft $name "\\"]
    if {![string match "u_*" $name]} {
        return [expr {[string first / $name] < 0 ? "port" : "top or flow"}]
    }
    return [lindex [split $name "."] 0]
}

proc instance_of {pin_name} {
    set cut [string last / $pin_name]
    expr {$cut < 0 ? "" : [string range $pin_name 0 [expr {$cut - 1}]]}
}

set out [open $report w]

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

# Timer objects answer in seconds.
proc ps {seconds} { format %8.1f [sta::time_sta_ui $seconds] }

puts $out "setup wns     [ps [sta::worst_slack_cmd max]] ps"
puts $out "setup tns     [ps [sta::total_negative_slack_cmd max]] ps"
puts $out "hold wns      [ps [sta::worst_slack_cmd min]] ps (before the clock tree)"

set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master]} continue
    if {[[$inst getMaster] isBlock]} {
        set kind macro
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
        set kind [dict get {R RVT L LVT SL SLVT} $flavour]
    } else {
        set kind other
    }
    dict incr counts $kind
}
dict for {kind count} $counts {
    puts $out "cells $kind [string repeat { } [expr {8 - [string length $kind]}]][format %6d $count]"
}

# ------------------------------------------------------------------------------
# Worst endpoints
# ------------------------------------------------------------------------------

proc path_line {path_end} {
    set start [get_full_name [$path_end startpoint]]
    set end   [get_full_name [$path_end endpoint]]
    set cells {}
    foreach pin [[$path_end path] pins] {
        set inst [instance_of [get_full_name $pin]]
        if {$inst ne "" && $inst ni $cells} { lappend cells $inst }
    }
    set levels [expr {[llength $cells] - ([instance_of $start] ne "" ? 1 : 0) - ([instance_of $end] ne "" ? 1 : 0)}]
    format "%s %6d  %-16s %-16s %s -> %s" [ps [$path_end slack]] $levels \
        [unit_of [instance_of $start]] [unit_of [instance_of $end]] $start $end
}

set heading [format "%8s %6s  %-16s %-16s %s" slack cells "start unit" "end unit" "start -> end"]

puts $out "\nWorst endpoints"
puts $out $heading
foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count -sort_by_slack] {
    puts $out [path_line $path_end]
}

puts $out "\nWorst endpoints between registers"
puts $out $heading
set registers [all_registers]
foreach path_end [find_timing_paths -path_delay max -from $registers -to $registers \
                      -group_path_count $path_count -sort_by_slack] {
    puts $out [path_line $path_end]
}

# The worst endpoint of each unit, for the RTL owners.
set worst_of {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -sort_by_slack] {
    set unit [unit_of [instance_of [get_full_name [$path_end endpoint]]]]
    if {![dict exists $worst_of $unit]} { dict set worst_of $unit $path_end }
}
puts $out "\nWorst endpoint of each unit"
puts $out $heading
dict for {unit path_end} $worst_of { puts $out [path_line $path_end] }

puts $out ""
close $out

report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 1 -digits 1 >> $report
check_setup -verbose >> $report
