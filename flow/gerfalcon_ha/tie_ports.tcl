# ------------------------------------------------------------------------------
# tie_ports.tcl   one tie cell for each tied scan output
# ------------------------------------------------------------------------------

# Synthesis drives all constant outputs from one tie cell, through a port
# buffer each, so the top's own scan outputs share their tie net with the
# zero bits of the response words. Stitching a chain onto that net would
# drive those bits too, or leave them open. Each tied scan_out port therefore
# gets a tie cell of its own before the chains are stitched.

set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

set separated 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue

    # The pin to cut loose is the port itself or the input of its buffer.
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set load $bterm
    if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set load [[$driver getInst] findITerm A]
        set net  [$load getNet]
        set driver [driver_of $net]
        if {$driver eq ""} continue
    }
    set tie_master [[$driver getInst] getMaster]
    if {![string match TIE* [$tie_master getName]]} continue
    if {[llength [$net getBTerms]] + [llength [$net getITerms]] <= 2} continue

    $load disconnect
    set own_net [odb::dbNet_create $block scan_out_tie_$chain]
    $load connect $own_net
    set tie [odb::dbInst_create $block $tie_master scan_out_tie_$chain]
    [$tie findITerm [[$driver getMTerm] getName]] connect $own_net
    incr separated
}

global_connect
puts "tie_ports.tcl: $separated scan outputs given their own tie cell"
