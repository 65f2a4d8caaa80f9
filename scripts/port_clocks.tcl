# ------------------------------------------------------------------------------
# port_clocks.tcl   clock skew at the bank ports, flat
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

set corner $env(PORT_CORNER)
set top    [expr {[info exists env(PORT_TOP)] ? $env(PORT_TOP) : "gerfalcon_ha"}]
set bank   [expr {[info exists env(PORT_BANK)] ? $env(PORT_BANK) : "dir_bank"}]
set banks  [expr {[info exists env(PORT_BANKS)] ? $env(PORT_BANKS) : 8}]
set work   $env(PORT_WORK)/$corner
file mkdir $work

# The bank's budgets split the period into 550 ps outside, 325 ps inside and
# the 25 ps setup uncertainty, all counted from one mean clock arrival, so no
# share is left for an offset between the two levels' registers. A pair
# across the boundary may therefore differ by the uncertainty at most.
set bound [expr {[info exists env(PORT_SKEW_PS)] ? $env(PORT_SKEW_PS) : 25.0}]

# ------------------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------------------

foreach lib [concat $env(PORT_LIBS) $env(PORT_MACRO_LIBS)] {
    need_file $lib
    read_liberty $lib
}

need_file $env(PORT_BANK_NETLIST)
need_file $env(PORT_TOP_NETLIST)
need_file $env(PORT_TOP_SPEF)
need_file $env(PORT_BANK_SPEF)

# ------------------------------------------------------------------------------
# Clock tree buffer names
# ------------------------------------------------------------------------------

# Where a tree buffer of the top carries the name of the net it drives, the
# SPEF reader takes a node such as clk_core_node_0:76 for a pin of the buffer
# and drops it. Such buffers get a suffix in copies of the netlist and SPEF,
# or the trunk delays that this check measures would come out short.
set channel [open $env(PORT_TOP_SPEF)]
set spef [read $channel]
close $channel

set header [string range $spef 0 [string first "*PORTS" $spef]]
set indices {}
foreach {line index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $header] {
    dict lappend indices $name $index
}
set instance_indices {}
foreach {match index} [regexp -all -inline {\*I \*(\d+):} $spef] {
    dict set instance_indices $index 1
}

set renamed {}
set map {}
dict for {name list} $indices {
    if {[llength $list] < 2} continue
    foreach index $list {
        if {[dict exists $instance_indices $index]} {
            dict set renamed $name ${name}__cell
            lappend map "*$index $name\n" "*$index ${name}__cell\n"
        }
    }
}

set top_spef    $env(PORT_TOP_SPEF)
set top_netlist $env(PORT_TOP_NETLIST)
if {[dict size $renamed]} {
    set top_spef $work/top.spef
    set channel [open $top_spef w]
    puts -nonewline $channel [string map $map $spef]
    close $channel

    set channel [open $env(PORT_TOP_NETLIST)]
    set lines [split [read $channel] \n]
    close $channel
    set top_netlist $work/top.v
    set channel [open $top_netlist w]
    foreach line $lines {
        if {[regexp {^(\s+\S+\s+)(\S+)(\s+\(.*)$} $line -> head name tail] && [dict exists $renamed $name]} {
            set line $head[dict get $renamed $name]$tail
        }
        puts $channel $line
    }
    close $channel
    unset lines
}
unset spef
puts [format "INFO  %-36s %10d" "tree buffers renamed" [dict size $renamed]]

# ------------------------------------------------------------------------------
# Link and parasitics
# ------------------------------------------------------------------------------

read_verilog $env(PORT_BANK_NETLIST)
read_verilog $top_netlist
if {![link_design $top]} {
    puts "FAIL  link of $top"
    exit 2
}

set instances [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $bank" *] { get_full_name $cell }]]
if {[llength $instances] != $banks} {
    puts "FAIL  bank instances: [llength $instances] linked, $banks expected"
    exit 2
}

read_spef $top_spef
foreach instance $instances {
    read_spef -path $instance $env(PORT_BANK_SPEF)
}

# Unrouted carry outputs of the adders have no parasitics and no load, so
# only drivers with a load count as unannotated.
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
# Clocks
# ------------------------------------------------------------------------------

# Port delays play no part in clock arrival, so the constraints are read as
# before the tree, which skips the search for the mean arrival at every
# register. The clocks are propagated afterwards.
set ::clock_tree_built 0
source constraints/gerfalcon_ha.sdc
set_propagated_clock [all_clocks]

set clock [lindex [get_clocks clk_core] 0]
set rise  [sta::time_sta_ui [lindex [$clock waveform] 0]]

# ------------------------------------------------------------------------------
# Registers on the bank ports
# ------------------------------------------------------------------------------

# Scan ports are left out, since their paths are shift paths at 10 ns.
set inputs  {req_* ctl_* rst_core_n}
set outputs {rsp_* sts_*}

set latencies {}
proc latency {pin} {
    if {![dict exists $::latencies $pin]} {
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq "" || abs($early) > 1e20 || abs($late) > 1e20} {
            error "no clock arrival at [get_full_name $pin]"
        }
        dict set ::latencies $pin [list [expr {$early - $::rise}] [expr {$late - $::rise}]]
    }
    dict get $::latencies $pin
}

proc register_clocks {pins} {
    set found {}
    set other 0
    foreach pin $pins {
        if {[get_property $pin is_port]} { incr other; continue }
        set clocks [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
        if {![llength $clocks]} { incr other; continue }
        foreach clock_pin $clocks { lappend found $clock_pin }
    }
    list [lsort -unique $found] $other
}

set registers [open $work/registers.rpt w]
set pairs     [open $work/pairs.rpt w]
puts $registers [format "%-10s %-5s %-60s %8s %8s" instance side register early late]
puts $pairs [format "%-10s %-22s %-60s %-60s %8s" instance port launch capture skew]

set summary {}
foreach instance $instances {
    set top_times  {}
    set bank_times {}
    set skews {}
    set others 0
    set seen {}
    foreach {patterns direction} [list $inputs input $outputs output] {
        foreach pattern $patterns {
            foreach pin [get_pins -quiet $instance/$pattern] {
                if {[get_property $pin direction] ne $direction} continue
                lassign [register_clocks [get_fanin -to $pin -flat -startpoints_only]] launches other
                incr others $other
                lassign [register_clocks [get_fanout -from $pin -flat -endpoints_only]] captures other
                incr others $other
                if {![llength $launches] || ![llength $captures]} {
                    verdict 0 "[get_full_name $pin] registers" none "launch and capture"
                    continue
                }

                foreach clock_pin [concat $launches $captures] {
                    lassign [latency $clock_pin] early late
                    set name [get_full_name $clock_pin]
                    set side [expr {[string match $instance/* $name] ? "bank" : "top"}]
                    if {$side eq "bank"} { lappend bank_times $early $late } else { lappend top_times $early $late }
                    if {![dict exists $seen $name]} {
                        dict set seen $name 1
                        puts $registers [format "%-10s %-5s %-60s %8.1f %8.1f" $instance $side $name $early $late]
                    }
                }

                # Skew is the capturing register's arrival less the launching
                # one's, each midway between early and late, so that the
                # derates on the shared trunk cancel.
                foreach launch $launches {
                    set from [expr {[tcl::mathop::+ {*}[latency $launch]] / 2}]
                    foreach capture $captures {
                        set to [expr {[tcl::mathop::+ {*}[latency $capture]] / 2}]
                        set skew [expr {$to - $from}]
                        lappend skews $skew
                        puts $pairs [format "%-10s %-22s %-60s %-60s %8.1f" $instance \
                            [string range [get_full_name $pin] [string length $instance/] end] \
                            [get_full_name $launch] [get_full_name $capture] $skew]
                    }
                }
            }
        }
    }
    if {$others} {
        puts [format "INFO  %-36s %10d" "$instance ports or non-registers" $others]
    }
    if {![llength $skews]} {
        verdict 0 "$instance boundary pairs" none "registers"
        continue
    }
    set worst [tcl::mathfunc::max {*}[lmap skew $skews { expr {abs($skew)} }]]
    dict set summary $instance [list [dict size $seen] [llength $skews] \
        [tcl::mathfunc::min {*}$top_times] [tcl::mathfunc::max {*}$top_times] \
        [tcl::mathfunc::min {*}$bank_times] [tcl::mathfunc::max {*}$bank_times] \
        [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] $worst]
}
close $registers
close $pairs

# ------------------------------------------------------------------------------
# Table and verdicts
# ------------------------------------------------------------------------------

puts ""
puts "Clock insertion delay and skew at the bank ports, $corner, ps (skew is capture less launch)"
puts [format "%-10s %9s %6s  %8s %8s  %8s %8s  %8s %8s" \
    instance registers pairs "top min" "top max" "bank min" "bank max" "skew min" "skew max"]
dict for {instance figures} $summary {
    lassign $figures count pair_count top_min top_max bank_min bank_max skew_min skew_max worst
    puts [format "%-10s %9d %6d  %8.1f %8.1f  %8.1f %8.1f  %8.1f %8.1f" \
        $instance $count $pair_count $top_min $top_max $bank_min $bank_max $skew_min $skew_max]
}
puts ""
dict for {instance figures} $summary {
    set worst [lindex $figures end]
    verdict [expr {$worst <= $bound}] "$instance $corner |skew| ps" [format %.1f $worst] [format "<= %g" $bound]
}

} message]} {
    puts "FAIL  port clocks stopped: $message"
    exit 2
}

puts "port_clocks.tcl: $corner, $failures failed"
exit [expr {$failures > 0}]
