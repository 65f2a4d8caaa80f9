# ------------------------------------------------------------------------------
# handoff_facts.tcl   names, counts and obstructions of a routed database
# ------------------------------------------------------------------------------

# Writes FACTS_OUT, one fact a line: design, instances, pins, die and each
# routing obstruction, with lengths in um.

read_db $env(FACTS_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} { format %.3f [expr {$value / double($::dbu)}] }

set channel [open $env(FACTS_OUT) w]
puts $channel "design\t[$block getName]"
puts $channel "instances\t[llength [$block getInsts]]"
puts $channel "pins\t[llength [$block getBTerms]]"
puts $channel "die\t[um [$die xMin]]\t[um [$die yMin]]\t[um [$die xMax]]\t[um [$die yMax]]"

foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    puts $channel "obstruction\t[$layer getName]\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]"
}
close $channel
