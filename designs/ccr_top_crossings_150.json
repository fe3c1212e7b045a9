{
  "top": "ccr_top",
  "files": [
    "build/eco/reset_crossings/rtl/ccr_sync.sv",
    "build/eco/reset_crossings/rtl/ccr_rst_sync.sv",
    "build/eco/reset_crossings/rtl/ccr_clk_gate.sv",
    "build/eco/reset_crossings/rtl/ccr_clk_mux.sv",
    "build/eco/reset_crossings/rtl/ccr_sram_2p.sv",
    "build/eco/reset_crossings/rtl/ccr_cdc_hold.sv",
    "build/eco/reset_crossings/rtl/ccr_coinc.sv",
    "build/eco/reset_crossings/rtl/ccr_upd_queue.sv",
    "build/eco/reset_crossings/rtl/ccr_hist.sv",
    "build/eco/reset_crossings/rtl/ccr_zone_stats.sv",
    "build/eco/reset_crossings/rtl/ccr_zone.sv",
    "build/eco/reset_crossings/rtl/ccr_quad_clear.sv",
    "build/eco/reset_crossings/rtl/ccr_quad_dump.sv",
    "build/eco/reset_crossings/rtl/ccr_quadrant.sv",
    "build/eco/reset_crossings/rtl/ccr_ahb_slave.sv",
    "build/eco/reset_crossings/rtl/ccr_ctrl.sv",
    "build/eco/reset_crossings/rtl/ccr_rate_est.sv",
    "build/eco/reset_crossings/rtl/ccr_fifo_dc.sv",
    "build/eco/reset_crossings/rtl/ccr_readout.sv",
    "build/eco/reset_crossings/rtl/ccr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.667,
      "target_ns": 6.667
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
      "build/eco/reset_crossings/tb/ccr_tb.sv"
    ],
    "inc": [
      "build/eco/reset_crossings/tb"
    ],
    "data": [
      "build/eco/reset_crossings/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload +cases=build/eco/reset_crossings/tests/cases",
      "+period_ns=7.5 +test=resets +seed=1 +verilator+rand+reset+2 +cases=build/eco/reset_crossings/tests/cases",
      "+period_ns=7.5 +test=resets +seed=2 +verilator+rand+reset+2 +cases=build/eco/reset_crossings/tests/cases",
      "+period_ns=7.5 +test=review +cases=build/eco/reset_crossings/tests/cases",
      "+period_ns=7.5 +test=limits +cases=build/eco/reset_crossings/tests/cases",
      "+period_ns=7.5 +test=stream +cases=build/eco/reset_crossings/tests/cases",
      "+period_ns=7.5 +test=ahb +cases=build/eco/reset_crossings/tests/cases",
      "+period_ns=7.5 +test=control +cases=build/eco/reset_crossings/tests/cases",
      "+period_ns=7.5 +test=sweep +cases=build/eco/reset_crossings/tests/cases",
      "+period_ns=7.5 +test=restart_irq +cases=build/eco/reset_crossings/tests/cases",
      "+period_ns=7.5 +test=restart_resets +verilator+rand+reset+2 +cases=build/eco/reset_crossings/tests/cases",
      "+period_ns=7.5 +test=partial +cases=build/eco/reset_crossings/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/reset_crossings/model/ccr_model.py",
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
