# ------------------------------------------------------------------------------
# memory_derate.sdc   estimate margin on the SRAM macros' arcs
# ------------------------------------------------------------------------------

# The memories' slow and fast views are scaled from the kit's typical view
# by a buffer's corner ratios, so their arcs get 10% in place of the 5% of
# every other cell. A memory without a Liberty cell stops the run, because the
# derate would then pass over it without a word.
set memories {}
foreach memory {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
    set cells [get_lib_cells -quiet */$memory]
    if {![llength $cells]} { error "memory_derate.sdc: no Liberty cell $memory" }
    lappend memories {*}$cells
}

set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late  1.10 $memories
