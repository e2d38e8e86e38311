{
  "top": "paisley_mvr",
  "files": [
    "rtl/mvr_pkg.sv",
    "rtl/mvr_engine_pkg.sv",
    "rtl/mvr_clamp.sv",
    "rtl/mvr_clock_gate.sv",
    "rtl/mvr_col_fetch.sv",
    "rtl/mvr_engine.sv",
    "rtl/mvr_engine_above.sv",
    "rtl/mvr_engine_collocated.sv",
    "rtl/mvr_engine_decode.sv",
    "rtl/mvr_engine_neighbors.sv",
    "rtl/mvr_engine_pair.sv",
    "rtl/mvr_engine_registers.sv",
    "rtl/mvr_engine_stores.sv",
    "rtl/mvr_gated_register.sv",
    "rtl/mvr_handover_skid.sv",
    "rtl/mvr_power_ctrl.sv",
    "rtl/mvr_reciprocal.sv",
    "rtl/mvr_record_fifo.sv",
    "rtl/mvr_record_packer.sv",
    "rtl/mvr_reg_bridge.sv",
    "rtl/mvr_reset_ctrl.sv",
    "rtl/mvr_resolve_amvp.sv",
    "rtl/mvr_resolve_amvp_list.sv",
    "rtl/mvr_resolve_avc.sv",
    "rtl/mvr_resolve_col.sv",
    "rtl/mvr_resolve_factor.sv",
    "rtl/mvr_resolve_merge.sv",
    "rtl/mvr_resolve_merge_list.sv",
    "rtl/mvr_resolve_scale.sv",
    "rtl/mvr_resolver.sv",
    "rtl/mvr_ring.sv",
    "rtl/mvr_ring_node.sv",
    "rtl/mvr_round_robin.sv",
    "rtl/mvr_skid.sv",
    "rtl/mvr_slice.sv",
    "rtl/mvr_sram_256x128.sv",
    "rtl/mvr_sram_256x64.sv",
    "rtl/mvr_sram_64x256.sv",
    "rtl/mvr_sync.sv",
    "rtl/paisley_mvr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "paisley_mvr_tb",
    "files": [
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeram7_64x256.sv",
      "tb/mvr_tb_syntax_driver.sv",
      "tb/mvr_tb_record_checker.sv",
      "tb/mvr_tb_axi_slave.sv",
      "tb/mvr_tb_ring_master.sv",
      "tb/mvr_tb_port_monitor.sv",
      "tb/paisley_mvr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hevc_mix +seed=1",
      "+test=avc +seed=2",
      "+test=row2 +seed=3",
      "+test=power +seed=4",
      "+test=resets +seed=5",
      "+test=ring +seed=6",
      "+test=axi +seed=7",
      "+test=errors +seed=8",
      "+test=amvp_same_picture +seed=9",
      "+test=stalls +seed=10",
      "+test=hevc_edges +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mvr_model.py",
  "macros": [
    "mvr_engine_pair",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/paisley_mvr.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpu_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T H.265, High efficiency video coding",
      "ITU-T H.264, Advanced video coding"
    ]
  }
}
