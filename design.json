{
  "top": "ctr_top",
  "files": [
    "rtl/ctr_async_fifo.sv",
    "rtl/ctr_cfg_bus.sv",
    "rtl/ctr_clkrst.sv",
    "rtl/ctr_clock_gate.sv",
    "rtl/ctr_clock_mux.sv",
    "rtl/ctr_cmd.sv",
    "rtl/ctr_dll.sv",
    "rtl/ctr_gated_register.sv",
    "rtl/ctr_nav_clock_leg.sv",
    "rtl/ctr_nco.sv",
    "rtl/ctr_pkt_rx.sv",
    "rtl/ctr_pkt_tx.sv",
    "rtl/ctr_quad.sv",
    "rtl/ctr_reset_sync.sv",
    "rtl/ctr_search.sv",
    "rtl/ctr_sram_1p256x32.sv",
    "rtl/ctr_sram_1p512x32.sv",
    "rtl/ctr_sram_1p512x64.sv",
    "rtl/ctr_sram_2p512x32.sv",
    "rtl/ctr_sync.sv",
    "rtl/ctr_test_clock_mux.sv",
    "rtl/ctr_top.sv",
    "rtl/quad_code_fetch.sv",
    "rtl/quad_hist.sv",
    "rtl/quad_lags.sv",
    "rtl/quad_mapper.sv",
    "rtl/quad_regs.sv",
    "rtl/quad_tag_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_osc",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_nav",
      "period_ns": 9.775,
      "target_ns": 9.775
    },
    {
      "port": "tdc_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ctr_top_tb",
    "files": [
      "tb/ctr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload,period_write,period_write_nav",
      "+test=dump_osc,dump_nav,dump_after_search,dump_after_search_nav",
      "+test=hits",
      "+test=silent,switch,thaw_lag,thaw_lag_nav",
      "+test=saturate,overflow_flags,overflow_flags_nav",
      "+test=dump_chain,restart_thaw,restart_thaw_nav",
      "+test=silent_masked,masked_dumps,masked_dumps_nav,thaw_dark,thaw_dark_nav",
      "+test=unmask_osc,unmask_nav,masked_overflow,masked_overflow_nav",
      "+test=idle_read,idle_read_nav,idle_mid,idle_mid_nav",
      "+test=idle_last,idle_last_nav,idle_replaced,idle_replaced_nav",
      "+test=thaw_carried,thaw_carried_nav,reset_window,reset_window_nav",
      "+test=hits +verilator+rand+reset+2 +verilator+seed+5"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ctr_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "ctr_quad"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ctr_top.cfg.tcl",
    "sdc": [
      "constraints/ctr_top/func_osc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_detections_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
