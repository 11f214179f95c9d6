{
  "top": "ctr_quad",
  "files": [
    "rtl/quad_code_fetch.sv",
    "rtl/quad_hist.sv",
    "rtl/quad_lags.sv",
    "rtl/quad_mapper.sv",
    "rtl/quad_regs.sv",
    "rtl/quad_tag_fifo.sv",
    "rtl/ctr_quad.sv",
    "rtl/ctr_sram_2p512x32.sv",
    "rtl/ctr_sram_1p256x32.sv",
    "rtl/ctr_clock_gate.sv",
    "rtl/ctr_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "tdc_clk",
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
      "port": "core_por_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tdc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tdc_por_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ctr_quad_tb",
    "files": [
      "tb/ctr_quad_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=workload +seed=2 +core_ns=9.775",
      "+test=histogram +seed=3",
      "+test=forwarding +seed=4",
      "+test=saturation +seed=5",
      "+test=markers +seed=6",
      "+test=fifo +seed=7",
      "+test=resets +seed=8",
      "+test=resets +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=registers +seed=10",
      "+test=stream_hold +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ctr_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ctr_quad.cfg.tcl",
    "sdc": [
      "constraints/ctr_quad/func_osc.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
