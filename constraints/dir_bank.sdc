# ------------------------------------------------------------------------------
# dir_bank.sdc   directory bank, functional mode
# ------------------------------------------------------------------------------

# Units are ps and fF, as in the ASAP7 libraries.

# ------------------------------------------------------------------------------
# clk_core
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 900 [get_ports clk_core]

set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold   8 [get_clocks clk_core]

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
# Spine interface
# ------------------------------------------------------------------------------

# Each port gets 550 ps outside the bank, counted from the mean clock arrival
# at the bank's registers, which leaves 325 ps inside after uncertainty.
# rst_core_n is a synchronous data input at this level.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

set spine_inputs  [get_ports {req_* ctl_* rst_core_n}]
set spine_outputs [get_ports {rsp_* sts_*}]

set_input_delay  {*}$outside -max 550 $spine_inputs
set_input_delay  {*}$outside -min 0   $spine_inputs
set_output_delay {*}$outside -max 550 $spine_outputs
set_output_delay {*}$outside -min 0   $spine_outputs

# ------------------------------------------------------------------------------
# Test interface
# ------------------------------------------------------------------------------

# scan_en is left free here, not held low, so that the flow also repairs hold
# on the shift paths. The chain ports take the spine budget.
set test_inputs  [get_ports {scan_en scan_in*}]
set test_outputs [get_ports {scan_out*}]

set_input_delay  {*}$outside -max 550 $test_inputs
set_input_delay  {*}$outside -min 0   $test_inputs
set_output_delay {*}$outside -max 550 $test_outputs
set_output_delay {*}$outside -min 0   $test_outputs
