{
  "top": "plumbago",
  "files": [
    "build/plumbago_four_bank/copy/rtl/plumbago_sync2.sv",
    "build/plumbago_four_bank/copy/rtl/plumbago_reset_sync.sv",
    "build/plumbago_four_bank/copy/rtl/plumbago_clock_gate.sv",
    "build/plumbago_four_bank/copy/rtl/plumbago_sram.sv",
    "build/plumbago_four_bank/copy/rtl/plumbago_capture.sv",
    "build/plumbago_four_bank/copy/rtl/plumbago_baseline.sv",
    "build/plumbago_four_bank/copy/rtl/plumbago_merge.sv",
    "build/plumbago_four_bank/copy/rtl/plumbago_peak_detect.sv",
    "build/plumbago_four_bank/copy/rtl/plumbago_peak_figures.sv",
    "build/plumbago_four_bank/copy/rtl/plumbago_binning.sv",
    "build/plumbago_four_bank/copy/rtl/plumbago_acquire.sv",
    "build/plumbago_four_bank/copy/rtl/plumbago_frontend.sv",
    "build/plumbago_four_bank/copy/rtl/plumbago_crossbar.sv",
    "build/plumbago_four_bank/copy/rtl/plumbago_bank_queue.sv",
    "build/plumbago_four_bank/copy/rtl/plumbago_bank.sv",
    "build/plumbago_four_bank/copy/rtl/plumbago_readout.sv",
    "build/plumbago_four_bank/copy/rtl/plumbago_backend.sv",
    "build/plumbago_four_bank/copy/rtl/plumbago_apb_slave.sv",
    "build/plumbago_four_bank/copy/rtl/plumbago_revision_bit.sv",
    "build/plumbago_four_bank/copy/rtl/plumbago_regs.sv",
    "build/plumbago_four_bank/copy/rtl/plumbago.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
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
      "build/plumbago_four_bank/copy/tb/plumbago_model.sv",
      "build/plumbago_four_bank/copy/tb/plumbago_tb.sv"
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
  "model": "build/plumbago_four_bank/copy/tb/plumbago_model.sv",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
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
  },
  "defines": [
    "PLUMBAGO_SET=5",
    "PLUMBAGO_BANKS=4"
  ]
}
