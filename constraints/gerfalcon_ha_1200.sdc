# ------------------------------------------------------------------------------
# gerfalcon_ha_1200.sdc   top level, functional mode, 1.2 GHz grade
# ------------------------------------------------------------------------------

# Units are ps and fF, as in the ASAP7 libraries.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 833   [get_ports clk_core]
create_clock -name clk_reg  -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup 25 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold   8 [get_clocks {clk_core clk_reg}]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Mesh ports and epoch sideband, clk_core
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

set mesh_inputs   [get_ports mesh_*  -filter "direction == input"]
set mesh_outputs  [get_ports mesh_*  -filter "direction == output"]
set epoch_inputs  [get_ports epoch_* -filter "direction == input"]
set epoch_outputs [get_ports epoch_* -filter "direction == output"]

set_input_delay  {*}$core_outside -max 360 $mesh_inputs
set_input_delay  {*}$core_outside -min 0   $mesh_inputs
set_output_delay {*}$core_outside -max 360 $mesh_outputs
set_output_delay {*}$core_outside -min 0   $mesh_outputs

set_input_delay  {*}$core_outside -max 495 $epoch_inputs
set_input_delay  {*}$core_outside -min 0   $epoch_inputs
set_output_delay {*}$core_outside -max 495 $epoch_outputs
set_output_delay {*}$core_outside -min 0   $epoch_outputs

# ------------------------------------------------------------------------------
# Register port, clk_reg
# ------------------------------------------------------------------------------

set reg_outside [at_mean_arrival clk_reg]

set reg_inputs  [get_ports reg_* -filter "direction == input"]
set reg_outputs [get_ports reg_* -filter "direction == output"]

set_input_delay  {*}$reg_outside -max 4500 $reg_inputs
set_input_delay  {*}$reg_outside -min 0    $reg_inputs
set_output_delay {*}$reg_outside -max 4500 $reg_outputs
set_output_delay {*}$reg_outside -min 0    $reg_outputs

# ------------------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------------------

# Every chain port takes the mesh share of its clock's period, 40%. The last
# chain holds the clk_reg flops.
set reg_chain [expr {[llength [get_ports scan_in*]] - 1}]

set core_test_inputs  {}
set core_test_outputs {}
for {set chain 0} {$chain < $reg_chain} {incr chain} {
    lappend core_test_inputs  "scan_in\[$chain\]"
    lappend core_test_outputs "scan_out\[$chain\]"
}
set core_test_inputs  [get_ports $core_test_inputs]
set core_test_outputs [get_ports $core_test_outputs]
set reg_test_input    [get_ports "scan_in\[$reg_chain\]"]
set reg_test_output   [get_ports "scan_out\[$reg_chain\]"]

set_input_delay  {*}$core_outside -max 360  $core_test_inputs
set_input_delay  {*}$core_outside -min 0    $core_test_inputs
set_output_delay {*}$core_outside -max 360  $core_test_outputs
set_output_delay {*}$core_outside -min 0    $core_test_outputs

set_input_delay  {*}$reg_outside  -max 4000 $reg_test_input
set_input_delay  {*}$reg_outside  -min 0    $reg_test_input
set_output_delay {*}$reg_outside  -max 4000 $reg_test_output
set_output_delay {*}$reg_outside  -min 0    $reg_test_output

# The chain ports carry data only while scan_en is high, and their setup is
# timed in shift mode at 10 ns. Here setup is not checked on them, since the
# chains to the north banks cross the die, while hold is kept so that the
# flow pads the shift paths at the ports.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to   [get_ports scan_out*]

# scan_en is left free here, not held low, so that the flow also repairs hold
# on the shift paths. It changes only between shift and capture, with the
# clocks slowed, so it is given 90 ps outside and most of the clk_core period
# to reach every scan flop on the die and every bank.
set_input_delay  {*}$core_outside -max 90 [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0  [get_ports scan_en]

# The clk_reg scan flops take scan_en across the clocks. It switches only
# between shift and capture, with both clocks at the shift period, so that
# crossing is bounded by the register port's share of the clk_reg period
# rather than by the core period of the handshake crossings below.
set_max_delay 4500 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_reg]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks clk_reg]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

set resets [get_ports {rst_core_n rst_reg_n}]

set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_reg  [get_ports rst_reg_n]

# rst_core_n and rst_reg_n are asynchronous. Each clears its two-flop reset
# synchronizers at once, which gate the handshake outputs low, and rst_core_n
# also clears the core-reset flag of the clk_reg domain. Release is
# resynchronized. Both are bounded to one core period, less the output delay
# where they reach a port, and removal and hold are not checked.
set_max_delay 833 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# ------------------------------------------------------------------------------
# Register port crossing
# ------------------------------------------------------------------------------

# Request and acknowledge cross through two-flop synchronizers, and address,
# write data and read data are held while the handshake that qualifies them
# is up. The crossing paths are therefore bounded to one core period of wire
# and logic, without clock latency, and hold is not checked across.

# Request level, write, address and data into the core.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Acknowledge and read data back to the register port.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
