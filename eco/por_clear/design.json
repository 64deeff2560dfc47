{
  "top": "kse",
  "files": [
    "build/kse_por_clear/rtl/kse_pkg.sv",
    "build/kse_por_clear/rtl/kse.sv",
    "build/kse_por_clear/rtl/kse_aes.sv",
    "build/kse_por_clear/rtl/kse_aes_sbox.sv",
    "build/kse_por_clear/rtl/kse_cfg_axil.sv",
    "build/kse_por_clear/rtl/kse_clock_gate.sv",
    "build/kse_por_clear/rtl/kse_clock_gate_secret.sv",
    "build/kse_por_clear/rtl/kse_cmd.sv",
    "build/kse_por_clear/rtl/kse_dram_axi.sv",
    "build/kse_por_clear/rtl/kse_fixed_and.sv",
    "build/kse_por_clear/rtl/kse_gcm.sv",
    "build/kse_por_clear/rtl/kse_ghash.sv",
    "build/kse_por_clear/rtl/kse_key_sram.sv",
    "build/kse_por_clear/rtl/kse_key_store.sv",
    "build/kse_por_clear/rtl/kse_lookup.sv",
    "build/kse_por_clear/rtl/kse_miss_table.sv",
    "build/kse_por_clear/rtl/kse_regs.sv",
    "build/kse_por_clear/rtl/kse_scan_lock.sv",
    "build/kse_por_clear/rtl/kse_spill_ctrl.sv",
    "build/kse_por_clear/rtl/kse_tag_sram.sv",
    "build/kse_por_clear/rtl/kse_tag_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1765,
      "target_ns": 1.1765
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.353,
      "target_ns": 2.353
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_por_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kse_tb",
    "files": [
      "build/kse_por_clear/tb/models/kse_sram_fault_pkg.sv",
      "build/kse_por_clear/tb/kse_tb_dram.sv",
      "build/kse_por_clear/tb/kse_tb_axil.sv",
      "build/kse_por_clear/tb/kse_tb_clear_pkg.sv",
      "build/kse_por_clear/tb/kse_tb.sv"
    ],
    "inc": [
      "build/kse_por_clear/tb"
    ],
    "data": [
      "tests/cases/kse_gcm_vectors.hex"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=capacity",
      "+test=dram_errors",
      "+test=install_order",
      "+test=resets +seed=1",
      "+test=regs",
      "+test=commands",
      "+test=parity",
      "+test=scan_secret",
      "+test=stress +seed=1",
      "+test=gcm"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kse_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/kse_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_keys_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
