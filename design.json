{
  "top": "dinslaken_svc",
  "files": [
    "rtl/svc_sync.sv",
    "rtl/svc_reset_sync.sv",
    "rtl/svc_clock_gate.sv",
    "rtl/svc_clamp.sv",
    "rtl/svc_sram_256x64.sv",
    "rtl/svc_sram_256x32.sv",
    "rtl/svc_mbist.sv",
    "rtl/svc_tap.sv",
    "rtl/svc_power.sv",
    "rtl/svc_port_guard.sv",
    "rtl/svc_input.sv",
    "rtl/svc_config.sv",
    "rtl/svc_delay.sv",
    "rtl/svc_compositor.sv",
    "rtl/svc_output.sv",
    "rtl/svc_cordic_vector.sv",
    "rtl/svc_polar_bin.sv",
    "rtl/svc_edge.sv",
    "rtl/svc_corr_column.sv",
    "rtl/svc_correlator.sv",
    "rtl/svc_peak.sv",
    "rtl/svc_rotate.sv",
    "rtl/svc_remap_point.sv",
    "rtl/svc_tile_tags.sv",
    "rtl/svc_bilinear.sv",
    "rtl/svc_remap.sv",
    "rtl/svc_async_fifo.sv",
    "rtl/svc_tile_port.sv",
    "rtl/svc_trailer.sv",
    "rtl/dinslaken_svc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.4516,
      "target_ns": 6.4516
    },
    {
      "port": "clk_fabric",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "svc_tb",
    "files": [
      "tb/svc_tb.sv",
      "tb/svc_axi_slave.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=runs",
      "+test=resets",
      "+test=power",
      "+test=mbist",
      "+test=template",
      "+test=frames",
      "+test=polar",
      "+test=axi",
      "+test=tap",
      "+test=search",
      "+test=overlay"
    ],
    "defines": [
      "FUNCTIONAL"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/svc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dinslaken_svc_flow.sdc"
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
