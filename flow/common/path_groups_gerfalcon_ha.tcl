# ------------------------------------------------------------------------------
# path_groups_gerfalcon_ha.tcl   top path groups for the run records
# ------------------------------------------------------------------------------

set bank_inputs  [get_pins -quiet -of_objects [get_cells u_bank_*] -filter "direction == input"]
set bank_outputs [get_pins -quiet -of_objects [get_cells u_bank_*] -filter "direction == output"]
set core_clocks  [all_registers -edge_triggered -clock clk_core -clock_pins]
set core_data    [all_registers -edge_triggered -clock clk_core -data_pins]

set groups [list \
    [list sideband_inputs   [get_ports {epoch_cmd_valid epoch_cmd_op* epoch_evt_ready}] {}] \
    [list sideband_outputs  {} [get_ports {epoch_cmd_ready epoch_evt_valid epoch_evt_code*}]] \
    [list mesh_inputs       [get_ports mesh_* -filter "direction == input"] {}] \
    [list mesh_outputs      {} [get_ports mesh_* -filter "direction == output"]] \
    [list spine_down        $core_clocks $bank_inputs] \
    [list spine_up          $bank_outputs {}] \
    [list register_crossing [get_clocks clk_reg] [get_clocks clk_core]] \
    [list register_return   [get_clocks clk_core] [get_clocks clk_reg]] \
    [list scan_enable       [get_ports scan_en] {}] \
    [list logic             $core_clocks $core_data] \
    [list overall           {} {}]]
