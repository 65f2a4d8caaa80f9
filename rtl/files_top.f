rtl/gha_top_pkg.sv
rtl/reset_sync.sv
rtl/sync_2ff.sv
rtl/mesh_ingress.sv
rtl/req_xbar.sv
rtl/spine_stage.sv
rtl/rsp_xbar.sv
rtl/epoch_ctrl.sv
rtl/reg_port.sv
rtl/csr_block.sv
rtl/gerfalcon_ha.sv
