# ------------------------------------------------------------------------------
# eco_plan.tcl   base timing of the patch's paths, by spare cluster
# ------------------------------------------------------------------------------

# Runs in the stock flow's session, one corner a session, on the base's final
# database with sign-off's parasitics. For every cluster it gives the
# distances to the pins that the patch joins, the clock arrival of its spare
# flop against that of the S4 status flops, and the base's slack at the
# joined pins, from which the clusters are chosen before the patch is made.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

foreach lib [concat $::env($::env(PLAN_LIBS)) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(PLAN_ODB)
set ::clock_tree_built 1
read_sdc $::env(PLAN_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PLAN_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner $::env(PLAN_CORNER)

proc centre {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco_plan.tcl: no instance $name" }
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {a b} {
    expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / $::dbu}
}

proc arrival {pin kind} {
    get_property [get_pins $pin] $kind
}

# ------------------------------------------------------------------------------
# Pins that the patch joins
# ------------------------------------------------------------------------------

# S2 side: the opcode and live bits. S3 side: the pins that take the served
# and not-served terms. S4 side: the status flop whose input is ORed.
set s2_pins {u_check._4550_ u_check._4546_ {u_input.s2_live$_SDFF_PP0_}}
set s3_pins {remap2926 u_update._1268_ rebuffer352 _2089_}
set s4_flop {u_update.s4_status[2]$_SDFF_PP0_}

set s4_clock_max [arrival "$s4_flop/CLK" arrival_max_rise]
set s4_clock_min [arrival "$s4_flop/CLK" arrival_min_rise]

puts "eco_plan.tcl: corner $corner"
foreach pin [list "$s4_flop/D" remap2926/A u_update._1268_/A1] {
    puts [format "eco_plan.tcl: base %-34s setup slack %8.1f ps  hold slack %8.1f ps" $pin \
        [get_property [get_pins $pin] slack_max] [get_property [get_pins $pin] slack_min]]
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

puts [format "eco_plan.tcl: %-7s %8s %8s %8s %10s %10s" cluster "S2 um" "S3 um" "S4 um" "clock ps" "skew ps"]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(c\d\d)_dff0$} [$inst getName] -> cluster]} continue
    set here [centre [$inst getName]]
    set far_s2 0
    foreach name $s2_pins { set far_s2 [expr {max($far_s2, [distance $here [centre $name]])}] }
    set far_s3 0
    foreach name $s3_pins { set far_s3 [expr {max($far_s3, [distance $here [centre $name]])}] }
    set to_s4 [distance $here [centre $s4_flop]]
    if {$corner eq "FF"} {
        set clock [arrival "[$inst getName]/CLK" arrival_min_rise]
        set skew [expr {$clock - $s4_clock_max}]
    } else {
        set clock [arrival "[$inst getName]/CLK" arrival_max_rise]
        set skew [expr {$clock - $s4_clock_min}]
    }
    puts [format "eco_plan.tcl: %-7s %8.1f %8.1f %8.1f %10.1f %10.1f" $cluster $far_s2 $far_s3 $to_s4 $clock $skew]
}
