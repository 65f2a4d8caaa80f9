# ------------------------------------------------------------------------------
# report_place.tcl   placed timing and a trial global route
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

source [file join [file dirname [info script]] geometry.tcl]

set reports $::env(REPORTS_DIR)

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

estimate_parasitics -placement

set timing $reports/3_place_timing.rpt
report_wns                                      >  $timing
report_tns                                      >> $timing
report_worst_slack -max                         >> $timing
report_worst_slack -min                         >> $timing
report_checks -path_delay max -group_path_count 20 -format end  >> $timing
report_checks -path_delay max -group_path_count 5 \
    -fields {slew cap fanout} -digits 1         >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

# ------------------------------------------------------------------------------
# Trial global route
# ------------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
global_route -allow_congestion \
    -congestion_report_file $reports/3_place_congestion_markers.rpt
write_guides $::env(OBJECTS_DIR)/3_place.guide

# Nets whose route crosses the TSV field, by layer. Guides are whole global
# routing cells, so those along the field's edge are left out by looking 1 um
# inside it. M1 to M4 must stay empty.
lassign $tsv_field tsv_x0 tsv_y0 tsv_x1 tsv_y1
set tsv_x0 [expr {$tsv_x0 + 1}]
set tsv_y0 [expr {$tsv_y0 + 1}]
set tsv_x1 [expr {$tsv_x1 - 1}]
set tsv_y1 [expr {$tsv_y1 - 1}]
set crossing {}
set guides [open $::env(OBJECTS_DIR)/3_place.guide]
set net ""
while {[gets $guides line] >= 0} {
    set fields [split [string trim $line]]
    if {[llength $fields] == 1 && $line ni {( )}} {
        set net [lindex $fields 0]
        continue
    }
    if {[llength $fields] != 5} continue
    lassign $fields x0 y0 x1 y1 layer
    set x0 [expr {$x0 / double($dbu)}]
    set y0 [expr {$y0 / double($dbu)}]
    set x1 [expr {$x1 / double($dbu)}]
    set y1 [expr {$y1 / double($dbu)}]
    if {$x0 < $tsv_x1 && $x1 > $tsv_x0 && $y0 < $tsv_y1 && $y1 > $tsv_y0} {
        dict set crossing $layer $net 1
    }
}
close $guides

# Cells that overlap the field's placement keep-out. There must be none.
lassign [lmap value $tsv_box { expr {round($value * $dbu)} }] tsv_x0 tsv_y0 tsv_x1 tsv_y1
set inside 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < $tsv_x1 && [$box xMax] > $tsv_x0 && [$box yMin] < $tsv_y1 && [$box yMax] > $tsv_y0} {
        incr inside
    }
}

set congestion [open $reports/3_place_congestion.rpt w]
puts $congestion [format "TSV field %.3f %.3f %.3f %.3f um" {*}$tsv_field]
puts $congestion [format "placement keep-out %.3f %.3f %.3f %.3f um" {*}$tsv_box]
puts $congestion "cells overlapping the field: $inside"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set count [expr {[dict exists $crossing $layer] ? [dict size [dict get $crossing $layer]] : 0}]
    puts $congestion [format "nets routed over the field on %s: %d" $layer $count]
}
close $congestion
