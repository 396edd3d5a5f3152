{
  "top": "dpd_top",
  "files": [
    "rtl/adapt_engine.sv",
    "rtl/adc_front.sv",
    "rtl/ahb_slave.sv",
    "rtl/basis_gen.sv",
    "rtl/capture.sv",
    "rtl/cdc_handshake.sv",
    "rtl/clock_gate.sv",
    "rtl/core_ctrl.sv",
    "rtl/dpd_tap.sv",
    "rtl/dpd_top.sv",
    "rtl/lane_regfile.sv",
    "rtl/mac_lane.sv",
    "rtl/normalizer.sv",
    "rtl/reset_sync.sv",
    "rtl/serial_divider.sv",
    "rtl/solver_seq.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sync_bit.sv",
    "rtl/table_writer.sv",
    "rtl/tx_dpd.sv",
    "rtl/tx_front.sv"
  ],
  "defines": {
    "DPD_LANES": "4"
  },
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpd_tb",
    "files": [
      "tb/dpd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=transmit",
      "+test=apply",
      "+test=commands",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=delays",
      "+test=capture_gap",
      "+test=errors,ordering",
      "+test=pivot",
      "+test=autoswap_end"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dpd_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
