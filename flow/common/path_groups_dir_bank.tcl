# ------------------------------------------------------------------------------
# path_groups_dir_bank.tcl   bank path groups for the run records
# ------------------------------------------------------------------------------

set memories [get_cells -quiet {u_directory.g_macro*.u_sram.u_macro u_log.g_pair*.u_macro}]
set memory_inputs  [get_pins -quiet -of_objects $memories -filter "direction == input"]
set memory_clocks  [get_pins -quiet -of_objects $memories -filter "name =~ *clk"]
set flop_clocks    [all_registers -edge_triggered -clock_pins]
set flop_data      [all_registers -edge_triggered -data_pins]

set groups [list \
    [list s3_check_and_tag  [get_pins -quiet u_directory.read_data*/CLK] [get_pins -quiet u_check.s3_*/D]] \
    [list plru_read         {} [get_pins -quiet u_plru.s3_plru*/D]] \
    [list s4_same_set_loop  [get_pins -quiet u_update.s4_*/CLK] [get_pins -quiet u_update.s4_*/D]] \
    [list memory_inputs     {} [lsearch -all -inline -not -glob $memory_inputs *clk]] \
    [list memory_outputs    $memory_clocks {}] \
    [list spine_inputs      [get_ports {req_* ctl_* rst_core_n}] {}] \
    [list spine_outputs     {} [get_ports {rsp_* sts_*}]] \
    [list scan_enable       [get_ports scan_en] {}] \
    [list logic             [concat $flop_clocks $memory_clocks] [concat $flop_data $memory_inputs]] \
    [list overall           {} {}]]
