rtl/gha_pkg.sv
rtl/secded_64_57_encode.sv
rtl/secded_64_57_decode.sv
rtl/secded_32_26_encode.sv
rtl/secded_32_26_decode.sv
rtl/sram_rf_128x64.sv
rtl/sram_sp_256x64.sv
rtl/sram_sp_256x32.sv
rtl/clock_gate.sv
rtl/bank_input.sv
rtl/dir_array.sv
rtl/bank_check.sv
rtl/logged_flags.sv
rtl/plru_bits.sv
rtl/log_control.sv
rtl/bank_update.sv
rtl/error_inject.sv
rtl/bank_write.sv
rtl/log_store.sv
rtl/replay_engine.sv
rtl/init_sweep.sv
rtl/dir_bank.sv
