# ------------------------------------------------------------------------------
# handoff_arrivals.tcl   reference clock arrivals of one mode and corner
# ------------------------------------------------------------------------------

# Runs in the stock flow's session (make run) on the routed database with
# the committed constraints of one mode and sign-off's parasitics of one
# corner. Each variable that the constraints set to '-clock CLOCK
# -reference_pin PIN' becomes a line of HANDOFF_ARRIVALS_OUT: the variable,
# the clock, the pin and the early and late arrival of the clock's rising
# edge at the pin, in ps.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

foreach lib [concat $::env($::env(HANDOFF_CELL_LIBS)) $::env(HANDOFF_MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

# The port budgets are set from the registers' clock arrivals, so the
# parasitics come first. They are read again once the loads are set.
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

read_spef $::env(HANDOFF_SPEF)

# ------------------------------------------------------------------------------
# Reference pins
# ------------------------------------------------------------------------------

# The register nearest the mean arrival is a near tie among many, so a
# session with other views can pick another one a ps away. The pin that
# sign-off's own session chose for each clock is taken from its effective
# constraints.
set signoff_pins [dict create]
set effective [open $::env(HANDOFF_SIGNOFF_SDC)]
foreach line [split [read $effective] "\n"] {
    if {[regexp {set_input_delay .*-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        if {![dict exists $signoff_pins $clock]} { dict set signoff_pins $clock $pin }
    }
}
close $effective

set channel [open $::env(HANDOFF_ARRIVALS_OUT) w]
set found 0
foreach name [lsort [info globals]] {
    if {[array exists ::$name] || [catch {llength [set ::$name]} words] || $words != 4} continue
    lassign [set ::$name] clock_flag clock pin_flag pin
    if {$clock_flag ne "-clock" || $pin_flag ne "-reference_pin"} continue

    if {![dict exists $signoff_pins $clock]} {
        error "handoff_arrivals.tcl: $::env(HANDOFF_SIGNOFF_SDC) gives no reference pin for $clock"
    }
    set pin [get_pins [dict get $signoff_pins $clock]]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
        error "handoff_arrivals.tcl: no rising arrival of $clock at [get_full_name $pin]"
    }
    puts $channel [format "%s\t%s\t%s\t%.3f\t%.3f" $name $clock [get_full_name $pin] $early $late]
    puts [format "handoff_arrivals.tcl: %s %s at %s, %.3f to %.3f ps" $name $clock [get_full_name $pin] $early $late]
    incr found
}
close $channel

if {!$found} {
    error "handoff_arrivals.tcl: the constraints set no reference pin"
}
