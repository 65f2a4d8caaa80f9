# ------------------------------------------------------------------------------
# layer_rc.tcl   wire parasitics of the bank, clock nets on M5
# ------------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

set_wire_rc -clock -layer M5
