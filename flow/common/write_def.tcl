# ------------------------------------------------------------------------------
# write_def.tcl   save a stage database as DEF
# ------------------------------------------------------------------------------

# The open tools and sign-off read DEF, not this flow's databases.
read_db $::env(DEF_ODB)
write_def $::env(DEF_OUT)
