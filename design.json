{
  "top": "tsi24",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/scan_out_mux.sv",
    "rtl/version_tie.sv",
    "rtl/sram_2p_1024x32.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/ing_capture.sv",
    "rtl/ing_frame.sv",
    "rtl/ing_pointer.sv",
    "rtl/dsk_write.sv",
    "rtl/dsk_store.sv",
    "rtl/dsk_read.sv",
    "rtl/grp_align.sv",
    "rtl/slot_map.sv",
    "rtl/reorder.sv",
    "rtl/ptr_gen.sv",
    "rtl/egr_out.sv",
    "rtl/spi_regs.sv",
    "rtl/tap.sv",
    "rtl/mbist.sv",
    "rtl/tsi24_core.sv",
    "rtl/tsi24.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.645,
      "target_ns": 9.645
    },
    {
      "port": "ing_clk",
      "period_ns": 19.29,
      "target_ns": 19.29
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsi24_tb",
    "files": [
      "tb/tsi24_tb_pkg.sv",
      "tb/fabric_source.sv",
      "tb/egress_monitor.sv",
      "tb/spi_master.sv",
      "tb/tap_driver.sv",
      "tb/tsi24_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=virus",
      "+test=singles",
      "+test=sts12c",
      "+test=alignment",
      "+test=skew",
      "+test=absence",
      "+test=soft_resets",
      "+test=hard_resets",
      "+test=tap",
      "+test=registers",
      "+test=ingress_events",
      "+test=ndf"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/scan_shift.sdc",
      "constraints/mbist.sdc"
    ]
  },
  "goal": {
    "figure": "bench_core_cycles_per_word",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
