{
  "top": "icefish_gce",
  "files": [
    "rtl/gce_coef.sv",
    "rtl/gce_icg.sv",
    "rtl/gce_sync.sv",
    "rtl/gce_clk_mux.sv",
    "rtl/gce_reset_sync.sv",
    "rtl/gce_sram_2p.sv",
    "rtl/gce_grid_in.sv",
    "rtl/gce_grid_interp.sv",
    "rtl/gce_residency.sv",
    "rtl/gce_tile_fill.sv",
    "rtl/gce_bank_row.sv",
    "rtl/gce_vfilter.sv",
    "rtl/gce_out.sv",
    "rtl/gce_mbist.sv",
    "rtl/gce_apb_regs.sv",
    "rtl/gce_tap.sv",
    "rtl/icefish_gce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.5,
      "target_ns": 8.5
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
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
    "top": "icefish_gce_tb",
    "files": [
      "tb/gce_tb_pkg.sv",
      "tb/icefish_gce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resident",
      "+test=stalls",
      "+test=bands",
      "+test=rowchange",
      "+test=fillerr",
      "+test=mbist_traffic",
      "+test=resets",
      "+test=mbist_pass",
      "+test=mbist_fault",
      "+test=edges",
      "+test=apb"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gce_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_mpixel_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
