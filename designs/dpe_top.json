{
  "top": "dpe_top",
  "files": [
    "rtl/quad_em_pkg.sv",
    "rtl/dpe_sync.sv",
    "rtl/dpe_reset_sync.sv",
    "rtl/dpe_clk_gate.sv",
    "rtl/dpe_clk_mux.sv",
    "rtl/dpe_spare_cluster.sv",
    "rtl/sram_sp_512x64.sv",
    "rtl/sram_sp_256x32.sv",
    "rtl/quad_ts_fifo.sv",
    "rtl/quad_offset.sv",
    "rtl/quad_hazard.sv",
    "rtl/quad_em.sv",
    "rtl/quad_sweep.sv",
    "rtl/quad_ctrl.sv",
    "rtl/dpe_quad.sv",
    "rtl/sram_dp_512x32.sv",
    "rtl/dpe_hdr_fifo.sv",
    "rtl/dpe_ovf.sv",
    "rtl/dpe_gate_meter.sv",
    "rtl/dpe_perf.sv",
    "rtl/dpe_revision.sv",
    "rtl/dpe_regs.sv",
    "rtl/dpe_seq.sv",
    "rtl/dpe_depth_wr.sv",
    "rtl/dpe_clkrst.sv",
    "rtl/dpe_readout.sv",
    "rtl/dpe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.4074,
      "target_ns": 7.4074
    },
    {
      "port": "clk_tdc",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_ro",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_tdc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ro_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpe_tb",
    "files": [
      "model/dpe_model_pkg.sv",
      "tb/dpe_tb_pkg.sv",
      "tb/dpe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=hotpixel",
      "+test=frames",
      "+test=overflow",
      "+test=stop_quad",
      "+test=stop_tdc",
      "+test=stop_ro",
      "+test=reset_core",
      "+test=reset_tdc",
      "+test=reset_ro",
      "+test=reset_apb",
      "+test=apb"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dpe_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "dpe_quad"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dpe_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
