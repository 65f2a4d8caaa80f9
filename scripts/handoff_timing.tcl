# ------------------------------------------------------------------------------
# handoff_timing.tcl   worst slack of a hand-off at one mode and corner
# ------------------------------------------------------------------------------

# Reads the hand-off's netlist, SPEF and standalone SDC as an integrator's
# timer would, and prints the worst setup and hold slack in ps as lines
# 'slack setup VALUE' and 'slack hold VALUE'. Any failure ends the session
# with a line 'FAIL  ...' and exit code 2.

if {[catch {

foreach lib [concat $env(TIMING_LIBS) $env(TIMING_MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $env(TIMING_NETLIST)
if {![link_design $env(TIMING_TOP)]} {
    error "link of $env(TIMING_TOP)"
}
read_spef $env(TIMING_SPEF)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The SDC must refuse to be read before the corner is named.
unset -nocomplain ::timing_corner
if {![catch { source $env(TIMING_SDC) } message]} {
    error "the SDC was read without timing_corner"
}
if {![string match "*set timing_corner*" $message]} {
    error "the SDC stopped without timing_corner, with '$message'"
}
puts "corner refused: $message"

set ::timing_corner $env(TIMING_CORNER)
source $env(TIMING_SDC)

set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Loads set by the SDC reach the nets' reduced models only once the SPEF is
# read again.
read_spef $env(TIMING_SPEF)

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

foreach {side check} {max setup min hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    if {![string is double -strict $worst] || abs($worst) > 1e9} {
        error "no $check path"
    }
    puts [format "slack %s %.4f" $check $worst]
    report_checks -path_delay $side -group_path_count 1 -digits 4 > $env(TIMING_REPORTS)_$check.rpt
}

} message]} {
    puts "FAIL  $message"
    exit 2
}
