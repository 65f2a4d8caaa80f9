# ------------------------------------------------------------------------------
# post_resize.tcl   setup repair at placement
# ------------------------------------------------------------------------------

# The stock flow repairs timing first after the clock tree. Setup is also
# repaired here, before legalization, so that the tree starts from a
# placement that meets the clock on ideal clocks. Logic is not rebuilt and
# buffers are not removed: a rebuilt cell of a spine stage took its place
# beside the crossbar, and legalization then moved it 320 um back into its
# fence, behind a long wire whose buffers had been taken out.
source [file join [file dirname [info script]] fences.tcl]

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -repair_tns 100
join_fences
