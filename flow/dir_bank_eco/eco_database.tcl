# ------------------------------------------------------------------------------
# eco_database.tcl   patched DEF to the fill stage database
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_DEF)

# Spares keep dont_touch, used or not, so that no later repair sizes them
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_c* [$inst getName]]} { $inst setDoNotTouch 1 }
}

write_db $::env(ECO_ODB)
