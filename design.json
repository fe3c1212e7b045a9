{
  "top": "ccr_top",
  "files": [
    "rtl/ccr_sync.sv",
    "rtl/ccr_rst_sync.sv",
    "rtl/ccr_clk_gate.sv",
    "rtl/ccr_clk_mux.sv",
    "rtl/ccr_sram_2p.sv",
    "rtl/ccr_cdc_hold.sv",
    "rtl/ccr_coinc.sv",
    "rtl/ccr_upd_queue.sv",
    "rtl/ccr_hist.sv",
    "rtl/ccr_zone_stats.sv",
    "rtl/ccr_zone.sv",
    "rtl/ccr_quad_clear.sv",
    "rtl/ccr_quad_dump.sv",
    "rtl/ccr_quadrant.sv",
    "rtl/ccr_ahb_slave.sv",
    "rtl/ccr_ctrl.sv",
    "rtl/ccr_rate_est.sv",
    "rtl/ccr_fifo_dc.sv",
    "rtl/ccr_readout.sv",
    "rtl/ccr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "hclk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "clk_rd",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "por_n",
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
    "top": "ccr_tb",
    "files": [
      "tb/ccr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=resets +seed=1 +verilator+rand+reset+2",
      "+test=resets +seed=2 +verilator+rand+reset+2",
      "+test=review",
      "+test=limits",
      "+test=stream",
      "+test=ahb",
      "+test=control",
      "+test=sweep",
      "+test=restart_irq",
      "+test=restart_resets +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ccr_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "ccr_quadrant"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ccr_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
