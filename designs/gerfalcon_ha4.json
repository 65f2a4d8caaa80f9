{
  "top": "gerfalcon_ha4",
  "files": [
    "rtl/gha_pkg.sv",
    "rtl/secded_64_57_encode.sv",
    "rtl/secded_64_57_decode.sv",
    "rtl/secded_32_26_encode.sv",
    "rtl/secded_32_26_decode.sv",
    "rtl/sram_rf_128x64.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_sp_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/bank_input.sv",
    "rtl/dir_array.sv",
    "rtl/bank_check.sv",
    "rtl/logged_flags.sv",
    "rtl/plru_bits.sv",
    "rtl/log_control.sv",
    "rtl/bank_update.sv",
    "rtl/error_inject.sv",
    "rtl/bank_write.sv",
    "rtl/log_store.sv",
    "rtl/replay_engine.sv",
    "rtl/init_sweep.sv",
    "rtl/dir_bank.sv",
    "rtl/gha_top_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/mesh_ingress.sv",
    "rtl/req_xbar.sv",
    "rtl/spine_stage.sv",
    "rtl/rsp_xbar.sv",
    "rtl/epoch_ctrl.sv",
    "rtl/reg_port.sv",
    "rtl/csr_block.sv",
    "rtl/gerfalcon_ha.sv"
  ],
  "inc": [],
  "defines": [
    "GHA_FOUR_BANKS"
  ],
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
      "model/macros/fakeregfile_128x64.sv",
      "model/macros/fakeram_256x64.sv",
      "model/macros/fakeram7_256x32.sv",
      "model/cells/ICGx1_ASAP7_75t_R.sv",
      "model/gha_ref_pkg.sv",
      "tb/gha_bench_pkg.sv",
      "tb/gerfalcon_ha_tb.sv"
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
      "+test=missing_bank",
      "+test=arrays",
      "+test=protocol"
    ],
    "defines": [
      "GHA_FOUR_BANKS"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gha_ref_pkg.sv",
  "macros": [
    "dir_bank4",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gerfalcon_ha4/config.mk",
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
