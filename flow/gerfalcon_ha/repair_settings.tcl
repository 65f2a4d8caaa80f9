# ------------------------------------------------------------------------------
# repair_settings.tcl   repair settings kept from placement on
# ------------------------------------------------------------------------------

# Runs before global placement, and the settings stay in the database for
# every later step.

source $::env(PNR_HOOKS)

# Every switching port keeps its buffer, which sign-off's electrical check
# asks for. Setup repair would otherwise take one out where it does not pay.
keep_port_buffers

# Repair after global routing buffered 8,400 nets that run into or over the
# banks against crosstalk, 9,400 buffers in all, with chains of up to eight
# on the mesh outputs that cost 60 ps of setup. Crosstalk is neither
# constrained nor checked at sign-off, so that buffering is left out.
skip_noise_repair
