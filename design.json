{
  "top": "tdi",
  "files": [
    "rtl/tdi_clock_gate.sv",
    "rtl/tdi_sync.sv",
    "rtl/tdi_reset_sync.sv",
    "rtl/tdi_sram_sum.sv",
    "rtl/tdi_sram_weight.sv",
    "rtl/tdi_reg_port.sv",
    "rtl/tdi_regs.sv",
    "rtl/tdi_sequencer.sv",
    "rtl/tdi_ingress.sv",
    "rtl/tdi_coord.sv",
    "rtl/tdi_weight.sv",
    "rtl/tdi_splat.sv",
    "rtl/tdi_drain.sv",
    "rtl/tdi_egress.sv",
    "rtl/tdi_splat_lane.sv",
    "rtl/tdi_divide_stage.sv",
    "rtl/tdi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tdi_tb",
    "files": [
      "tb/tdi_tb.sv"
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
      "+test=quarter",
      "+test=idle",
      "+test=mixed",
      "+test=stalls",
      "+test=framing",
      "+test=overflow",
      "+test=compute_reset",
      "+test=config_reset",
      "+test=registers",
      "+test=vectors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tdi_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tdi_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stack_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
