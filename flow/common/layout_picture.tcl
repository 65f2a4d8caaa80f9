# ------------------------------------------------------------------------------
# layout_picture.tcl   small picture of a routed layout for the README
# ------------------------------------------------------------------------------

# Runs in OpenROAD without its GUI. Supply nets are hidden so that the banks
# and the spine's signal wiring show at page size.

foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE_OUT)
