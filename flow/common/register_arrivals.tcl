# ------------------------------------------------------------------------------
# register_arrivals.tcl   mean clk_core arrival at a routed netlist's registers
# ------------------------------------------------------------------------------

# Runs in the timer alone, one corner a session: ARRIVAL_LIBS (the corner's
# cell libraries and the bank's view), ARRIVAL_NETLIST, ARRIVAL_DESIGN,
# ARRIVAL_SPEF and ARRIVAL_SDC. Prints the mean late rising arrival of
# clk_core over every register clock pin (CLK) that the clock reaches. The
# set of pins is not sign-off's, so the figure serves to compare netlists of
# one layout, such as one cell swapped on the trunk, not as sign-off's mean.

foreach lib $::env(ARRIVAL_LIBS) { read_liberty $lib }
read_verilog $::env(ARRIVAL_NETLIST)
link_design $::env(ARRIVAL_DESIGN)
read_spef $::env(ARRIVAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]

set sum 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne "clk_core"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set sum [expr {$sum + $arrival}]
    incr count
}
if {$count == 0} {
    error "register_arrivals.tcl: no register clock pin on clk_core"
}
puts [format "register_arrivals.tcl: %d registers, mean clk_core arrival %.2f ps" $count [expr {$sum / $count}]]
