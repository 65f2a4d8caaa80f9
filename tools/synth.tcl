# ------------------------------------------------------------------------------
# synth.tcl   gatesyn synthesis of the bank and the top
# ------------------------------------------------------------------------------

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "synth.tcl: $name is not set"
}

set top      [setting SYNTH_TOP]
set reports  [setting SYNTH_REPORTS]
file mkdir $reports

set_thread_count [setting SYNTH_THREADS 8]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first library sets the units (ps, fF), so the memories, in ns and pF,
# are read last.
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
read_liberty {*}[setting SYNTH_MACRO_LIBS]

read_lef {*}[setting SYNTH_LEFS]

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

set sources {}
set list [open [setting SYNTH_FILE_LIST]]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
close $list

set boxes {}
foreach module [setting SYNTH_BLACKBOXES " "] { lappend boxes -blackbox $module }

set defines {}
foreach name [setting SYNTH_DEFINES " "] { lappend defines -define $name }

read_rtl -top $top {*}$boxes {*}$defines {*}$sources

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

# Registers keep their names, values and polarity, so that sign-off's RTL
# check and the equivalence checker can pair them. Scan and the clock gates
# are inserted by the layout scripts and by the RTL's wrappers, never here.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_clock_gating -off

# Units stay modules so that the cells can be counted by unit.
set_keep_hierarchy -all -across

# ------------------------------------------------------------------------------
# Constraints and synthesis
# ------------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

set options {-effort high}
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
    lappend options -stages $::env(SYNTH_STAGES)
}
synthesize {*}$options

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_netlist -flat -paths [setting SYNTH_NETLIST]
write_register_record -flat $reports/registers.tsv

report_results                       > $reports/results.txt
report_cell_usage                    > $reports/cells_by_unit.txt
report_cell_usage -flat              > $reports/cells.txt
report_estimate -path_count 4        > $reports/estimate.txt
report_checks -path_count 20         > $reports/paths.txt
report_check_types -violators        > $reports/electrical.txt
report_self_check                    > $reports/self_check.txt

set area {}
set flops {}

# Cells and area by top-level unit, from the first part of each flat name.
set units {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    regexp {^[^/.]+} $name unit
    if {![string match u_* $unit]} { set unit "(top)" }
    dict incr units $unit
    if {![dict exists $area $unit]} { dict set area $unit 0.0; dict set flops $unit 0 }
    if {[string match DFF* [get_property $cell ref_name]]} { dict incr flops $unit }
    dict set area $unit [expr {[dict get $area $unit] + [get_property $cell area]}]
}
set table [open $reports/units.txt w]
puts $table [format "%-16s %8s %8s %10s" unit cells flops area_um2]
foreach unit [lsort [dict keys $units]] {
    puts $table [format "%-16s %8d %8d %10.1f" $unit [dict get $units $unit] \
        [dict get $flops $unit] [dict get $area $unit]]
}
close $table
