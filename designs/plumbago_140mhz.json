{
  "top": "plumbago",
  "files": [
    "rtl/plumbago_sync2.sv",
    "rtl/plumbago_reset_sync.sv",
    "rtl/plumbago_clock_gate.sv",
    "rtl/plumbago_sram.sv",
    "rtl/plumbago_capture.sv",
    "rtl/plumbago_baseline.sv",
    "rtl/plumbago_merge.sv",
    "rtl/plumbago_peak_detect.sv",
    "rtl/plumbago_peak_figures.sv",
    "rtl/plumbago_binning.sv",
    "rtl/plumbago_acquire.sv",
    "rtl/plumbago_frontend.sv",
    "rtl/plumbago_crossbar.sv",
    "rtl/plumbago_bank_queue.sv",
    "rtl/plumbago_bank.sv",
    "rtl/plumbago_readout.sv",
    "rtl/plumbago_backend.sv",
    "rtl/plumbago_apb_slave.sv",
    "rtl/plumbago_regs.sv",
    "rtl/plumbago.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.143,
      "target_ns": 7.143
    },
    {
      "port": "apb_pclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "plumbago_tb",
    "files": [
      "tb/plumbago_model.sv",
      "tb/plumbago_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=same_bin_burst",
      "+test=bank_conflict",
      "+test=baseline",
      "+test=rounds",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=memtest",
      "+test=last_shot",
      "+test=stop",
      "+test=backpressure",
      "+test=readout_rate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/plumbago_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/plumbago_func.sdc"
    ]
  },
  "goal": {
    "figure": "update_rate_margin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
