# ------------------------------------------------------------------------------
# pnr_hooks.tcl   router commands behind the layout scripts' procs
# ------------------------------------------------------------------------------

# route_on_layers NETS RANGE keeps the nets' wires, and the estimates of
# their parasitics, on a range of layers such as M6-M7.
proc route_on_layers {nets range} {
    set_net_routing -layers $range $nets
}

# skip_noise_repair stops repairs from buffering nets against switching
# neighbours, which no constraint or sign-off check asks for. It is kept in
# the design database for the later steps.
proc skip_noise_repair {} {
    set_signoff_parts -noise_cures 0
}

# keep_port_buffers keeps the buffer that each port got at placement, which
# setup repair would otherwise take out where it does not pay.
proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

# repair_routed_hold MARGIN repairs hold to MARGIN ps, and setup where it
# misses, on the routed layout's extracted parasitics, routing and
# extracting again after each round.
proc repair_routed_hold {margin} {
    repair_routed_timing -hold_margin $margin -extract_args [list -ext_model_file $::env(RCX_RULES)]
}
