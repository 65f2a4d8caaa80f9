{
  "top": "gerfalcon_ha",
  "files": [
    "build/eco/source/rtl/gha_pkg.sv",
    "build/eco/source/rtl/secded_64_57_encode.sv",
    "build/eco/source/rtl/secded_64_57_decode.sv",
    "build/eco/source/rtl/secded_32_26_encode.sv",
    "build/eco/source/rtl/secded_32_26_decode.sv",
    "build/eco/source/rtl/sram_rf_128x64.sv",
    "build/eco/source/rtl/sram_sp_256x64.sv",
    "build/eco/source/rtl/sram_sp_256x32.sv",
    "build/eco/source/rtl/clock_gate.sv",
    "build/eco/source/rtl/bank_input.sv",
    "build/eco/source/rtl/dir_array.sv",
    "build/eco/source/rtl/bank_check.sv",
    "build/eco/source/rtl/logged_flags.sv",
    "build/eco/source/rtl/plru_bits.sv",
    "build/eco/source/rtl/log_control.sv",
    "build/eco/source/rtl/bank_update.sv",
    "build/eco/source/rtl/error_inject.sv",
    "build/eco/source/rtl/bank_write.sv",
    "build/eco/source/rtl/log_store.sv",
    "build/eco/source/rtl/replay_engine.sv",
    "build/eco/source/rtl/init_sweep.sv",
    "build/eco/source/rtl/dir_bank.sv",
    "build/eco/source/rtl/gha_top_pkg.sv",
    "build/eco/source/rtl/reset_sync.sv",
    "build/eco/source/rtl/sync_2ff.sv",
    "build/eco/source/rtl/mesh_ingress.sv",
    "build/eco/source/rtl/req_xbar.sv",
    "build/eco/source/rtl/spine_stage.sv",
    "build/eco/source/rtl/rsp_xbar.sv",
    "build/eco/source/rtl/epoch_ctrl.sv",
    "build/eco/source/rtl/reg_port.sv",
    "build/eco/source/rtl/csr_block.sv",
    "build/eco/source/rtl/gerfalcon_ha.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9,
      "target_ns": 0.9
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gerfalcon_ha_tb",
    "files": [
      "build/eco/source/model/macros/fakeregfile_128x64.sv",
      "build/eco/source/model/macros/fakeram_256x64.sv",
      "build/eco/source/model/macros/fakeram7_256x32.sv",
      "build/eco/source/model/cells/ICGx1_ASAP7_75t_R.sv",
      "build/eco/source/model/gha_ref_pkg.sv",
      "build/eco/source/tb/gha_bench_pkg.sv",
      "build/eco/source/tb/gerfalcon_ha_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=directory",
      "+test=epoch",
      "+test=ecc",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=arrays",
      "+test=protocol"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/source/model/gha_ref_pkg.sv",
  "macros": [
    "dir_bank",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gerfalcon_ha/config.mk",
    "sdc": [
      "constraints/gerfalcon_ha.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
