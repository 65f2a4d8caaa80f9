# ------------------------------------------------------------------------------
# scan_swap.tcl   replace DFFHQN flops with their SDFH scan twins
# ------------------------------------------------------------------------------

# Runs after the floorplan. Every DFFHQN of the netlist becomes the SDFH of the
# same drive and threshold, with SE on the scan enable port. SI stays open
# until the chains are stitched by location after global placement.
# Synchronizer flops are DFFASRHQN, which has no scan twin, so they stay out.

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_port [$block findBTerm $::env(SCAN_ENABLE)]
if {$enable_port eq "NULL"} {
    error "scan_swap.tcl: no port $::env(SCAN_ENABLE)"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE)]
    $enable_port connect $enable_net
}

set excluded {}
if {[info exists ::env(SCAN_EXCLUDE)]} { set excluded $::env(SCAN_EXCLUDE) }

# ------------------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------------------

set swaps {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive flavour]} continue
    set name [$inst getName]
    set skip 0
    foreach pattern $excluded {
        if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip} continue
    set scan_master [$db findMaster SDFHx${drive}_$flavour]
    if {$scan_master eq "NULL"} {
        error "scan_swap.tcl: no scan twin SDFHx${drive}_$flavour for $name"
    }
    lappend swaps $inst $scan_master
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# The two masters differ in pins, so each flop is rebuilt under its own name
# with the same nets, and the supply pins join the grid at global_connect.
foreach {inst scan_master} $swaps {
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { dict set nets $pin $net }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
    [$scan_inst findITerm SE] connect $enable_net
}

puts "scan_swap.tcl: [expr {[llength $swaps] / 2}] flops replaced by scan flops"
