# ------------------------------------------------------------------------------
# patch.tcl   unsupported opcodes on two spare clusters
# ------------------------------------------------------------------------------

# The S3 register s3_unsupported is a spare flop, which holds live & op[2] &
# op[1] of the S2 slot and gives its complement on QN. Its complement folds
# into the base logic at four pins, so that no base cell changes:
#   remap2926 A       s3_live becomes s3_live & ~s3_unsupported, which forces
#                     the status bit 0 and stops every pseudo-LRU update
#   _1268_ A1 B1 C1   ~s3_live becomes ~s3_live | s3_unsupported, status bit 1
#   s4_status[2] D    an AO22 ORs live & s3_unsupported into the bit
# The nack keeps precedence, because every forced term carries s3_live.

# Spare pins, each with the net that it joins. A name that starts with eco_
# is a new net. The S2 cluster lies by the S2 flops and takes their opcode
# and live bits, with the flop and the OR into status bit 2 beside the S4
# flop, and the S3 cluster lies by the S3 logic.
proc patch_connections {s2_cluster s3_cluster} {
    set a spare_${s2_cluster}
    set b spare_${s3_cluster}
    return [list \
        ${a}_nand0 A  u_check._2333_ \
        ${a}_nand0 B  u_check._2329_ \
        ${a}_nand0 Y  eco_s2_op_reserved_n \
        ${a}_nor0  A  _1204_ \
        ${a}_nor0  B  eco_s2_op_reserved_n \
        ${a}_nor0  Y  eco_s2_unsupported \
        ${a}_dff0  D  eco_s2_unsupported \
        ${a}_dff0  QN eco_s3_unsupported_n \
        ${b}_nand1 A  _1230_ \
        ${b}_nand1 B  eco_s3_unsupported_n \
        ${b}_nand1 Y  eco_s3_not_served \
        ${b}_inv0  A  eco_s3_not_served \
        ${b}_inv0  Y  eco_s3_served \
        ${b}_nor0  A  eco_s3_unsupported_n \
        ${b}_nor0  B  net352 \
        ${b}_nor0  Y  eco_s3_unsupported_live \
        ${a}_mux0  A1 u_update._0354_ \
        ${a}_mux0  A2 u_update._0354_ \
        ${a}_mux0  B1 eco_s3_unsupported_live \
        ${a}_mux0  B2 eco_s3_unsupported_live \
        ${a}_mux0  Y  eco_s4_status_2_next]
}


# Base pins that move, with the net that they leave and the one they join
proc patch_moves {} {
    return {
        remap2926                         A  _1230_          eco_s3_served
        u_update._1268_                   A1 net352          eco_s3_not_served
        u_update._1268_                   B1 net352          eco_s3_not_served
        u_update._1268_                   C1 net352          eco_s3_not_served
        u_update.s4_status[2]$_SDFF_PP0_  D  u_update._0354_ eco_s4_status_2_next
    }
}

# ------------------------------------------------------------------------------
# Netlist edit
# ------------------------------------------------------------------------------

proc patch_net {block name} {
    set net [$block findNet $name]
    if {$net ne "NULL"} { return $net }
    if {![string match eco_* $name]} { error "patch.tcl: net $name is not in the base" }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    return $net
}

proc patch_pin {block instance pin} {
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} { error "patch.tcl: no instance $instance" }

    # Spares are kept dont_touch through the flow, and cannot be wired so
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "patch.tcl: $instance has no pin $pin" }
    return $iterm
}

# Connects the clusters' spares and moves the base pins. Every spare input
# must come off its cluster's tie net, and every moved pin off the net that
# the table gives, or the base is not the one this patch was made for.
# Returns the names of the touched nets, new and old.
proc apply_patch {block s2_cluster s3_cluster} {
    set touched [dict create]
    foreach {instance pin name} [patch_connections $s2_cluster $s3_cluster] {
        set iterm [patch_pin $block $instance $pin]
        set old [$iterm getNet]
        set tie_net [regsub {_[a-z]+[0-9]$} $instance {_tie_lo}]
        if {[$iterm isInputSignal]} {
            dict set touched $tie_net 1
            if {$old eq "NULL" || [$old getName] ne $tie_net} {
                error "patch.tcl: $instance $pin is not on $tie_net"
            }
        } elseif {$old ne "NULL"} {
            error "patch.tcl: output $instance $pin already drives [$old getName]"
        }
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
            $iterm disconnect
        }
        $iterm connect [patch_net $block $name]
        dict set touched $name 1
    }
    foreach {instance pin from to} [patch_moves] {
        set iterm [patch_pin $block $instance $pin]
        set old [$iterm getNet]
        if {$old eq "NULL" || [$old getName] ne $from} {
            error "patch.tcl: $instance $pin is not on $from"
        }
        $iterm disconnect
        $iterm connect [patch_net $block $to]
        dict set touched $from 1
        dict set touched $to 1
    }
    return [lsort [dict keys $touched]]
}
