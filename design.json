{
  "top": "kse",
  "files": [
    "rtl/kse_pkg.sv",
    "rtl/kse.sv",
    "rtl/kse_aes.sv",
    "rtl/kse_aes_sbox.sv",
    "rtl/kse_cfg_axil.sv",
    "rtl/kse_clock_gate.sv",
    "rtl/kse_clock_gate_secret.sv",
    "rtl/kse_cmd.sv",
    "rtl/kse_dram_axi.sv",
    "rtl/kse_fixed_and.sv",
    "rtl/kse_gcm.sv",
    "rtl/kse_ghash.sv",
    "rtl/kse_key_sram.sv",
    "rtl/kse_key_store.sv",
    "rtl/kse_lookup.sv",
    "rtl/kse_miss_table.sv",
    "rtl/kse_regs.sv",
    "rtl/kse_scan_lock.sv",
    "rtl/kse_spill_ctrl.sv",
    "rtl/kse_tag_sram.sv",
    "rtl/kse_tag_store.sv",
    "rtl/kse_tie_pair.sv"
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
      "tb/models/kse_sram_fault_pkg.sv",
      "tb/kse_tb_dram.sv",
      "tb/kse_tb_axil.sv",
      "tb/kse_tb_clear_pkg.sv",
      "tb/kse_tb.sv"
    ],
    "inc": [
      "tb"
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
      "+test=regs,parity",
      "+test=commands",
      "+test=scan_secret",
      "+test=stress +seed=1",
      "+test=gcm",
      "+test=corners"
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
