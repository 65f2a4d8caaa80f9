# ------------------------------------------------------------------------------
# path_groups.tcl   worst path of each group, slack histogram
# ------------------------------------------------------------------------------

# Runs in the stock flow's session (make run) on PATHS_STAGE, or in the
# timer on a routed netlist, with the constraints PATHS_SDC. PATHS_GROUPS sets the list groups, each a name and
# the -from and -to objects of the search, where {} leaves that end open.
# PATHS_DELAY min reports hold, and max, the default, setup.

set stage  $::env(PATHS_STAGE)
set number [string index $stage 0]
set out    [open $::env(PATHS_OUT) w]
set delay  [expr {[info exists ::env(PATHS_DELAY)] ? $::env(PATHS_DELAY) : "max"}]
if {$delay ni {max min}} { error "path_groups.tcl: PATHS_DELAY is '$delay', not max or min" }
set check  [dict get {max setup min hold} $delay]

# ------------------------------------------------------------------------------
# Design, parasitics and constraints
# ------------------------------------------------------------------------------

# A stage database of the flow, or with PATHS_NETLIST a routed netlist with
# the parasitics of sign-off's extraction, read in the timer alone.
if {[info exists ::env(PATHS_NETLIST)]} {
    foreach lib $::env(PATHS_LIBS) { read_liberty $lib }
    read_verilog $::env(PATHS_NETLIST)
    link_design $::env(PATHS_DESIGN)
    read_spef $::env(PATHS_SPEF)
    set number 6
} else {
    source $::env(SCRIPTS_DIR)/util.tcl
    source_env_var_if_exists PLATFORM_TCL
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(RESULTS_DIR)/$stage.odb
    source $::env(LAYER_PARASITICS_FILE)
    if {$number >= 5} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

if {$number >= 4} { set ::clock_tree_built 1 }
read_sdc $::env(PATHS_SDC)
if {$number >= 4} { set_propagated_clock [all_clocks] }

source $::env(PATHS_GROUPS)

# ------------------------------------------------------------------------------
# Worst path of each group
# ------------------------------------------------------------------------------

proc path_line {path} {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    return [list [format %.1f $slack] [llength [get_property $path points]] $start $end]
}

puts $out [format "%-24s %8s %6s  %s" group slack_ps points "start -> end"]
foreach group $groups {
    lassign $group name from to
    set arguments [list -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {$from ne {}} { lappend arguments -from $from }
    if {$to ne {}}   { lappend arguments -to $to }
    set paths [find_timing_paths {*}$arguments]
    if {[llength $paths] == 0} {
        puts $out [format "%-24s %8s" $name "no path"]
        puts "path_groups.tcl: $name has no path"
        continue
    }
    lassign [path_line [lindex $paths 0]] slack points start end
    puts $out [format "%-24s %8s %6d  %s -> %s" $name $slack $points $start $end]
}

# ------------------------------------------------------------------------------
# Slack histogram of every endpoint
# ------------------------------------------------------------------------------

set width 20
set counts [dict create]
set total 0
foreach endpoint [concat [all_registers -data_pins] [all_outputs]] {
    set slack [get_property $endpoint slack_$delay]
    if {$slack eq "" || $slack > 1e6 || $slack < -1e6} continue
    dict incr counts [expr {int(floor($slack / $width)) * $width}]
    incr total
}

puts $out ""
puts $out [format "%-16s %8s" "$check slack ps" endpoints]
foreach bin [lsort -integer [dict keys $counts]] {
    if {$bin >= 200} continue
    puts $out [format "%5d to %5d   %8d" $bin [expr {$bin + $width}] [dict get $counts $bin]]
}
set above 0
dict for {bin count} $counts { if {$bin >= 200} { incr above $count } }
puts $out [format "%5d and above   %8d" 200 $above]
puts $out [format "%-16s %8d" total $total]
close $out
puts "path_groups.tcl: wrote $::env(PATHS_OUT)"
