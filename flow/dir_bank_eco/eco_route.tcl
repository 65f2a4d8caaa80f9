# ------------------------------------------------------------------------------
# eco_route.tcl   spare cell patch, routed with other nets held
# ------------------------------------------------------------------------------

# Runs in the stock flow's session (make run). The router moves neighbours
# and clock trunks when it works on a routed block, even wires marked fixed,
# so every net that the patch does not touch is made special here, with its
# shapes as special wires. Only the touched nets are then routed, and their
# wiring is spliced into the DEF of the edit by splice_def.py.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source [file dirname [info script]]/patch.tcl

set work $::env(ECO_WORK)

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Netlist edit
# ------------------------------------------------------------------------------

set touched [apply_patch $block $::env(ECO_S2_CLUSTER) $::env(ECO_S3_CLUSTER)]
foreach name $touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set channel [open $work/touched.txt w]
puts $channel [join $touched \n]
close $channel
puts "eco_route.tcl: [llength $touched] touched nets on clusters $::env(ECO_S2_CLUSTER) and $::env(ECO_S3_CLUSTER)"

write_def $work/edit.def

# ------------------------------------------------------------------------------
# Untouched nets held as special wiring
# ------------------------------------------------------------------------------

set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact -sorted $touched [$net getName]] >= 0} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco_route.tcl: $held nets held, $shapes shapes"

# ------------------------------------------------------------------------------
# Route of the touched nets
# ------------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
pin_access
# The held wires fill some global cells, so the global route may show
# congestion. The detailed route must still end with no violation.
global_route -congestion_report_file $work/congestion.rpt -allow_congestion
detailed_route -output_drc $work/route_drc.rpt -droute_end_iter 64 -verbose 1

write_def $work/routed.def

# ------------------------------------------------------------------------------
# Route checks
# ------------------------------------------------------------------------------

set antenna_violations [check_antennas -report_file $work/antenna.rpt]
puts "eco_route.tcl: $antenna_violations antenna violations"
if {[file size $work/route_drc.rpt] > 0} {
    error "eco_route.tcl: the route left violations, see $work/route_drc.rpt"
}
if {$antenna_violations > 0} {
    error "eco_route.tcl: the route breaks antenna rules, see $work/antenna.rpt"
}
