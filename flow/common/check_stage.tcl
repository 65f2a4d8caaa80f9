# ------------------------------------------------------------------------------
# check_stage.tcl   constraint, layout and slack checks of one stage
# ------------------------------------------------------------------------------

# Runs in the stock flow's session (make run) on CHECK_STAGE, for example
# 4_cts, with the committed constraints. Each finding is a line of
# CHECK_FINDINGS, a key in the form of the pending list and a detail, and
# the figures go to CHECK_SUMMARY.

source $::env(SCRIPTS_DIR)/util.tcl

set stage    $::env(CHECK_STAGE)
set level    $::env(DESIGN_NAME)
set number   [string index $stage 0]
set routed   [expr {$number >= 6 || $stage in {5_2_route 5_3_fillcell 5_route}}]
set results  $::env(RESULTS_DIR)
set findings [open $::env(CHECK_FINDINGS) w]
set summary  [open $::env(CHECK_SUMMARY) w]

proc finding {check item detail} {
    puts $::findings "$::level:$check:$item\t$detail"
    puts "check_stage.tcl: $::level:$check:$item $detail"
}

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/$stage.odb
source $::env(LAYER_PARASITICS_FILE)

if {$number >= 6} {
    read_spef $results/$stage.spef
} elseif {$routed} {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} elseif {$number == 5} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# The constraints follow the parasitics, because the port budgets are set
# from the registers' mean clock arrival, which the parasitics change.
# The Makefile takes the warnings on names that match nothing from the log
# between these two lines.
if {$number >= 4} { set ::clock_tree_built 1 }
puts "check_stage.tcl: constraints begin"
read_sdc $::env(CHECK_SDC)
puts "check_stage.tcl: constraints end"

if {$number >= 4} { set_propagated_clock [all_clocks] }

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set report $::env(REPORTS_DIR)/check_${stage}_setup.rpt
check_setup -verbose > $report
set lines [split [read [set file [open $report]]] "\n"]
close $file
foreach line $lines {
    if {[regexp {^Warning: (There (are|is) .*)$} $line -> text]} {
        finding constrained check_setup $text
    }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set tech   [[ord::get_db] getTech]
set grid   [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        finding macros $name "not fixed in place ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        finding macros $name "outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        finding macros $name "origin off the manufacturing grid"
    }
    foreach other [lrange $macros [lsearch -exact $macros $inst]+1 end] {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            finding macros $name "overlaps [$other getName]"
        }
    }
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set report $::env(REPORTS_DIR)/check_${stage}_placement.rpt
file delete $report
if {[catch {check_placement -verbose -report_file_name $report} message]} {
    finding placement check_placement $message
} elseif {[file exists $report] && [file size $report] > 0} {
    finding placement check_placement "faults listed in [file tail $report]"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# A supply pin left off its net is what global_connect would mend.
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_pins
            if {$open_pins <= 20} {
                finding grid [$inst getName]/[[$iterm getMTerm] getName] "supply pin not on a $type net"
            }
        }
    }
}
if {$open_pins > 20} {
    finding grid supply_pins "$open_pins supply pins not on a supply net in all"
}

foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set report $::env(REPORTS_DIR)/check_${stage}_grid_[$net getName].rpt
    if {[catch {check_power_grid -net [$net getName] -error_file $report} message]} {
        finding grid [$net getName] $message
    }
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

if {$routed} {
    if {![design_is_routed -verbose]} {
        finding routing unrouted "nets left unrouted"
    }

    # Router violations of the last detailed route, by type and layer.
    set violations {}
    set file [open $::env(REPORTS_DIR)/5_route_drc.rpt]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*violation type:\s*(.*\S)} $line -> type]} continue
        if {[regexp {on Layer (\S+)} $line -> layer]} {
            dict incr violations "[string map {{ } _} $type]/$layer"
        }
    }
    close $file
    dict for {item count} $violations {
        finding routing rules/$item "$count router violations"
    }
    puts $summary [format "%-24s %d" "router violations" [tcl::mathop::+ 0 {*}[dict values $violations]]]
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

# worst_slack answers in ps, the timer's own commands in seconds. Hold means
# little on ideal clocks, so it counts from the clock tree on. Setup before
# the tree is a finding of the placed level, placed_LEVEL, since the flow
# repairs timing only once the tree is built and sign-off judges the final
# layout alone.
set setup_level [expr {$number >= 4 ? $level : "placed_$level"}]
foreach scene [sta::scenes] {
    set corner [$scene name]
    set setup [format %.1f [worst_slack -max -scene $corner]]
    set hold  [format %.1f [worst_slack -min -scene $corner]]
    puts $summary [format "%-24s %8s ps" "setup wns $corner" $setup]
    puts $summary [format "%-24s %8s ps" "hold wns $corner" $hold]
    if {$setup < 0} {
        puts $::findings "$setup_level:slack:setup/func/$corner\tworst setup slack $setup ps"
        puts "check_stage.tcl: $setup_level:slack:setup/func/$corner worst setup slack $setup ps"
    }
    if {$hold < 0 && $number >= 4} {
        finding slack hold/func/$corner "worst hold slack $hold ps"
    }
}
foreach {side label} {max setup min hold} {
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    puts $summary [format "%-24s %8.1f ps" "$label tns" $total]
}

set report $::env(REPORTS_DIR)/check_${stage}_paths.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -violators -max_slew -max_capacitance -max_fanout >> $report

# ------------------------------------------------------------------------------
# Size
# ------------------------------------------------------------------------------

# The area counts cells, taps and memories, as the stock flow's design area.
set cells 0
set area  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    if {![string match TAPCELL* [$master getName]]} { incr cells }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
puts $summary [format "%-24s %8d" "cells" $cells]
puts $summary [format "%-24s %8.0f um2" "area" [expr {$area / $dbu / $dbu}]]
puts $summary [format "%-24s %8.1f %%" "utilization" [expr {100 * $area / $core_area}]]

close $findings
close $summary
