# ------------------------------------------------------------------------------
# dir_bank_shift.sdc   directory bank, scan shift mode
# ------------------------------------------------------------------------------

# Units are ps and fF, as in the ASAP7 libraries.

# ------------------------------------------------------------------------------
# clk_core
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]

set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold   8 [get_clocks clk_core]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode is defined by scan_en held high.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The memories' margin stands in one file, which the flat run also reads.
# A copy of this file in another folder finds it from the project's root.
set memory_derate [file join [file dirname [info script]] memory_derate.sdc]
if {![file exists $memory_derate]} { set memory_derate constraints/memory_derate.sdc }
source $memory_derate

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Spine and test interfaces
# ------------------------------------------------------------------------------

# Every port keeps the functional share of the period, 550 of 900 ps, which
# is 6111 ps of 10 ns.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

set inputs  [get_ports {req_* ctl_* rst_core_n scan_in*}]
set outputs [get_ports {rsp_* sts_* scan_out*}]

set_input_delay  {*}$outside -max 6111 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 6111 $outputs
set_output_delay {*}$outside -min 0    $outputs
