# ------------------------------------------------------------------------------
# flat_timing.tcl   flat timing of the top and its banks
# ------------------------------------------------------------------------------

set failures 0

proc verdict {good name measured limit} {
    puts [format "%-4s  %-36s %10s  limit %s" [expr {$good ? "PASS" : "FAIL"}] $name $measured $limit]
    if {!$good} { incr ::failures }
}

proc need_file {path} {
    if {$path eq "" || ![file readable $path]} {
        puts "FAIL  missing file '$path'"
        exit 2
    }
}

if {[catch {

# ------------------------------------------------------------------------------
# Session settings
# ------------------------------------------------------------------------------

set mode     $env(FLAT_MODE)
set corner   $env(FLAT_CORNER)
set top      [expr {[info exists env(FLAT_TOP)] ? $env(FLAT_TOP) : "gerfalcon_ha"}]
set bank     [expr {[info exists env(FLAT_BANK)] ? $env(FLAT_BANK) : "dir_bank"}]
set banks    [expr {[info exists env(FLAT_BANKS)] ? $env(FLAT_BANKS) : 8}]
set budget   [expr {[info exists env(FLAT_BUDGET_PS)] ? $env(FLAT_BUDGET_PS) : 550}]
set inside_budget [expr {[info exists env(FLAT_INSIDE_PS)] ? $env(FLAT_INSIDE_PS) : 325}]
set func_sdc [expr {[info exists env(FLAT_FUNC_SDC)] ? $env(FLAT_FUNC_SDC) : "constraints/gerfalcon_ha.sdc"}]
set top_sdc  [dict get [list func $func_sdc shift constraints/gerfalcon_ha_shift.sdc] $mode]

# ------------------------------------------------------------------------------
# Libraries, netlists and link
# ------------------------------------------------------------------------------

foreach lib [concat $env(FLAT_LIBS) $env(FLAT_MACRO_LIBS)] {
    need_file $lib
    read_liberty $lib
}

need_file $env(FLAT_BANK_NETLIST)
need_file $env(FLAT_TOP_NETLIST)
need_file $env(FLAT_TOP_SPEF)
need_file $env(FLAT_BANK_SPEF)
need_file $top_sdc
puts [format "INFO  %-36s %10s" "top netlist" $env(FLAT_TOP_NETLIST)]
puts [format "INFO  %-36s %10s" "top parasitics" $env(FLAT_TOP_SPEF)]

# ------------------------------------------------------------------------------
# Clock and scan_en tree names
# ------------------------------------------------------------------------------

# The top's tree buffers carry the names of the nets they drive. The SPEF
# reader takes an inner node such as clk_core_node_0:76 for a pin of that
# buffer and drops it, which leaves those nets partly annotated. Such
# buffers are renamed in copies of the top's netlist and SPEF.
set work [expr {[info exists env(FLAT_WORK)] ? $env(FLAT_WORK) : "build/flat_checks/work"}]/${mode}_$corner
file mkdir $work

set channel [open $env(FLAT_TOP_SPEF)]
set spef [read $channel]
close $channel

set indices {}
foreach {line index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} \
        [string range $spef 0 [string first "*PORTS" $spef]]] {
    dict lappend indices $name $index
}
set cells {}
foreach {match index} [regexp -all -inline {\*I \*(\d+):} $spef] { dict set cells $index 1 }

set renamed {}
set map {}
dict for {name list} $indices {
    if {[llength $list] < 2} continue
    foreach index $list {
        if {![dict exists $cells $index]} continue
        dict set renamed $name ${name}__cell
        lappend map "*$index $name\n" "*$index ${name}__cell\n"
    }
}
set top_spef $env(FLAT_TOP_SPEF)
set top_netlist $env(FLAT_TOP_NETLIST)
if {[dict size $renamed]} {
    set top_spef $work/[file tail $env(FLAT_TOP_SPEF)]
    set channel [open $top_spef w]
    puts -nonewline $channel [string map $map $spef]
    close $channel

    set channel [open $env(FLAT_TOP_NETLIST)]
    set lines [split [read $channel] \n]
    close $channel
    set top_netlist $work/[file tail $env(FLAT_TOP_NETLIST)]
    set channel [open $top_netlist w]
    foreach line $lines {
        if {[regexp {^(\s+\S+\s+)(\S+)(\s+\(.*)$} $line -> head name tail] && [dict exists $renamed $name]} {
            set line $head[dict get $renamed $name]$tail
        }
        puts $channel $line
    }
    close $channel
}
puts [format "INFO  %-36s %10d" "tree buffers renamed" [dict size $renamed]]
unset -nocomplain spef lines

read_verilog $env(FLAT_BANK_NETLIST)
read_verilog $top_netlist

# The bank is linked as a module, so no Liberty view of it is read.
if {![link_design $top]} {
    puts "FAIL  link of $top"
    exit 2
}

set instances [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $bank" *] { get_full_name $cell }]]
if {[llength $instances] != $banks} {
    puts "FAIL  bank instances: [llength $instances] linked, $banks expected"
    exit 2
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

read_spef $top_spef
foreach instance $instances {
    read_spef -path $instance $env(FLAT_BANK_SPEF)
}

# A driver without parasitics counts only where its net has a load. The
# unused carry outputs of the adder cells drive nets that were never routed.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set partial 0
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) partially} $line -> count]} {
        set partial $count
        set section partial
    } elseif {[regexp {^Found \d+ unannotated} $line]} {
        set section none
    } elseif {$section eq "none" && [regexp {^\s+(\S+)$} $line -> name]} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr unannotated
        }
    }
}
verdict [expr {$unannotated == 0}] "annotation loaded nets unannotated" $unannotated 0
verdict [expr {$partial == 0}] "annotation partially annotated" $partial 0

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
source $top_sdc
set_propagated_clock [all_clocks]
puts [format "INFO  %-36s %10s" "top constraints" $top_sdc]
puts [format "INFO  %-36s %10.1f" "clk_core period ps" [sta::time_sta_ui [[lindex [get_clocks clk_core] 0] period]]]

# The top's SDC cannot name the bank's memories, so their margin is read
# from the file that the bank's SDC reads.
source [file join [file dirname [info script]] .. constraints memory_derate.sdc]

# ------------------------------------------------------------------------------
# Design slack
# ------------------------------------------------------------------------------

set side [expr {$corner eq "FF" ? "min" : "max"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]

set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
verdict [expr {$worst >= 0}] "$mode $corner $check WNS ps" [format %.1f $worst] ">= 0"
puts [format "INFO  %-36s %10.1f" "$mode $corner $check TNS ps" $total]
if {$worst < 0} {
    report_checks -path_delay $side -group_path_count 1 -digits 1
}

# ------------------------------------------------------------------------------
# Worst path
# ------------------------------------------------------------------------------

# Later timing queries can free a path end, so all of its properties are
# read before the report.
set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
if {$path ne ""} {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set path_slack [get_property $path slack]
    set crossed {}
    foreach point [get_property $path points] {
        if {[regexp {^(u_bank_\d+)/} [get_full_name [get_property $point pin]] -> instance]
                && $instance ni $crossed} {
            lappend crossed $instance
        }
    }

    puts "flat_timing.tcl: worst path begin"
    report_checks -from $start -to $end -path_delay $side -format full_clock_expanded \
        -fields {input_pins slew cap} -digits 1
    puts "flat_timing.tcl: worst path end"
    puts [format "INFO  worst %s path: %s -> %s via %s, slack %+.1f ps" $check \
        [get_full_name $start] [get_full_name $end] \
        [expr {[llength $crossed] ? [join $crossed " and "] : "the top only"}] $path_slack]
}

# ------------------------------------------------------------------------------
# Top ports by interface
# ------------------------------------------------------------------------------

# Reported without a verdict, since the design slack above judges every path.
# A port set whose check the constraints turn off is reported as untimed.
set interfaces {
    mesh    mesh_*
    epoch   epoch_*
    reg     reg_*
    scan    {scan_in* scan_out*}
    scan_en scan_en
    reset   {rst_core_n rst_reg_n}
}
foreach {interface patterns} $interfaces {
    foreach {way direction key} {in input -from out output -to} {
        set ports [get_ports -quiet -filter "direction == $direction" $patterns]
        if {![llength $ports]} continue
        set ends [find_timing_paths $key $ports -path_delay $side -group_path_count 1 -sort_by_slack]
        set slack untimed
        if {[llength $ends]} { set slack [format %.1f [get_property [lindex $ends 0] slack]] }
        puts [format "INFO  %-36s %10s" "top $interface $way $check slack ps" $slack]
    }
}

# ------------------------------------------------------------------------------
# Boundary paths of every bank
# ------------------------------------------------------------------------------

set inputs  {req_* ctl_*}
set outputs {rsp_* sts_*}

proc boundary_pins {instance patterns direction} {
    set found {}
    foreach pattern $patterns {
        foreach pin [get_pins -quiet $instance/$pattern] {
            if {[get_property $pin direction] ne $direction} continue
            lappend found $pin
        }
    }
    return $found
}

proc worst_through {pins side} {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { return "" }
    get_property [lindex $ends 0] slack
}

foreach instance $instances {
    foreach {way patterns direction} [list in $inputs input out $outputs output] {
        set pins [boundary_pins $instance $patterns $direction]
        if {![llength $pins]} {
            verdict 0 "$instance $way $check slack ps" none ">= 0"
            continue
        }
        set slack [worst_through $pins $side]
        if {$slack eq ""} {
            verdict 0 "$instance $way $check slack ps" untimed ">= 0"
        } else {
            verdict [expr {$slack >= 0}] "$instance $way $check slack ps" [format %.1f $slack] ">= 0"
        }
    }
}

# ------------------------------------------------------------------------------
# Bank port budgets
# ------------------------------------------------------------------------------

# Budgets are setup budgets, so they are judged at the slow corner only.
if {$corner ne "FF"} {
    set clock  [lindex [get_clocks clk_core] 0]
    set period [sta::time_sta_ui [$clock period]]
    # The shift mode keeps the 900 ps grade's share of the period at both
    # grades, as the bank's shift constraints do.
    if {$mode eq "func"} {
        set limit        $budget
        set inside_limit $inside_budget
    } else {
        set limit        [expr {550.0 * $period / 900.0}]
        set inside_limit [expr {325.0 * $period / 900.0}]
    }

    # Setup uncertainty of clk_core, as set in both modes' SDC.
    set uncertainty 25.0

    # Latencies of every register clock pin, without the memories, whose
    # clock pins are no sinks of the tree.
    set latencies [dict get [::clock_arrival::latencies \
        {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32}] clk_core]

    # Leaf pins inside the bank on the net of one boundary pin. Inputs are
    # measured at the loads, outputs at the driver.
    proc inner_pins {instance pin direction} {
        set net [get_nets -quiet [get_full_name $pin]]
        if {$net eq ""} { set net [get_nets -quiet -of_objects $pin] }
        set found {}
        foreach leaf [get_pins -quiet -of_objects $net] {
            if {[get_property $leaf is_hierarchical]} continue
            if {![string match $instance/* [get_full_name $leaf]]} continue
            if {[get_property $leaf direction] ne $direction} continue
            lappend found $leaf
        }
        return $found
    }

    # Required times of the rise and fall at a leaf pin, where both are timed.
    proc required_times {leaf} {
        set required {}
        foreach edge {rise fall} {
            set arrival [get_property $leaf arrival_max_$edge]
            set slack [get_property $leaf slack_max_$edge]
            if {abs($slack) > 1e20 || abs($arrival) > 1e20} continue
            lappend required [expr {$arrival + $slack}]
        }
        return $required
    }

    foreach instance $instances {
        set times {}
        dict for {pin corners} $latencies {
            if {[string match $instance/* [get_full_name $pin]]} {
                lappend times [lindex [dict values $corners] 0]
            }
        }
        if {![llength $times]} {
            verdict 0 "$instance mean clock arrival" none "registers"
            continue
        }
        set mean [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
        puts [format "INFO  %-36s %10.1f" "$instance mean clock arrival ps" $mean]

        # An input's outside side ends at its loads in the bank, where the
        # inside side begins, and an output's begins at its driver. Both sides
        # are counted from the mean clock arrival, so with the slack they add
        # up to the period less the uncertainty.
        foreach pattern [concat $inputs $outputs] {
            set direction [expr {$pattern in $inputs ? "input" : "output"}]
            set worst ""
            set worst_inside ""
            set missing 0
            foreach pin [boundary_pins $instance [list $pattern] $direction] {
                set leaves [inner_pins $instance $pin [expr {$direction eq "input" ? "input" : "output"}]]
                if {![llength $leaves]} { incr missing; continue }
                foreach leaf $leaves {
                    set inside ""
                    set arrival [tcl::mathfunc::max [get_property $leaf arrival_max_rise] \
                                                    [get_property $leaf arrival_max_fall]]
                    if {$direction eq "input"} {
                        if {$arrival eq "" || abs($arrival) > 1e20} continue
                        set used [expr {$arrival - $mean}]
                        set required [required_times $leaf]
                        if {[llength $required]} {
                            set inside [expr {$mean + $period - $uncertainty - [tcl::mathfunc::min {*}$required]}]
                        }
                    } else {
                        set required [required_times $leaf]
                        if {![llength $required]} continue
                        set used [expr {$mean + $period - $uncertainty - [tcl::mathfunc::min {*}$required]}]
                        set inside [expr {$arrival - $mean}]
                    }
                    if {$worst eq "" || $used > $worst} { set worst $used }
                    if {$inside ne "" && ($worst_inside eq "" || $inside > $worst_inside)} {
                        set worst_inside $inside
                    }
                }
            }
            set name "$instance $pattern outside ps"
            if {$missing || $worst eq ""} {
                verdict 0 $name untimed [format "<= %.0f" $limit]
            } else {
                verdict [expr {$worst <= $limit}] $name [format %.1f $worst] [format "<= %.0f" $limit]
            }
            set name "$instance $pattern inside ps"
            if {$missing || $worst_inside eq ""} {
                verdict 0 $name untimed [format "<= %.0f" $inside_limit]
            } else {
                verdict [expr {$worst_inside <= $inside_limit}] $name [format %.1f $worst_inside] [format "<= %.0f" $inside_limit]
            }
        }
    }
}

} message]} {
    puts "FAIL  flat timing stopped: $message"
    exit 2
}

puts "flat_timing.tcl: $mode $corner, $failures failed"
exit [expr {$failures > 0}]
