# ------------------------------------------------------------------------------
# post_route.tcl   hold repair on the routed top
# ------------------------------------------------------------------------------

# Hold is repaired on estimated wires, and the detailed route can make a
# mesh input's port net faster than its global route promised. One such net
# lost 23 ps, and the ingress flop behind it missed hold by 5.2 ps on the
# final layout. Hold is therefore repaired once more on extracted wires,
# with 12 ps in hand against the stage checks' floor of 10 ps.

source $::env(PNR_HOOKS)

repair_routed_hold 12
