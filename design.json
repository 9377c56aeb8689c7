{
  "top": "rre",
  "files": [
    "rtl/rre.v",
    "rtl/rre_subch.v",
    "rtl/rre_cmd_path.v",
    "rtl/rre_slot_decode.v",
    "rtl/rre_cmd_window.v",
    "rtl/rre_wdata_window.v",
    "rtl/rre_open_rows.v",
    "rtl/rre_alert_locator.v",
    "rtl/rre_scoreboard.v",
    "rtl/rre_write_tracker.v",
    "rtl/rre_recovery.v",
    "rtl/rre_csr.v",
    "rtl/rre_metal_const.v",
    "rtl/rre_cdc.v",
    "rtl/rre_sram_128x64.v",
    "rtl/rre_sram_64x28.v",
    "rtl/rre_clock_gate.v",
    "rtl/rre_sync.v",
    "rtl/rre_reset_sync.v",
    "rtl/rre_clock_mux.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "dfi_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "dfi_rst_n",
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
    "top": "rre_tb",
    "files": [
      "models/fakeram7_128x64.v",
      "models/fakeram7_64x28.v",
      "tb/rre_model.sv",
      "tb/rre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latencies,registers,grade_8000 +period_ns=1.0",
      "+test=parity",
      "+test=crc,reset_config",
      "+test=retry,sequencer",
      "+test=straddle,long_idle",
      "+test=limits",
      "+test=resets,short_reset,dfi_reset_reads,hreset_reads",
      "+test=resets,short_reset,dfi_reset_reads,hreset_reads +period_ns=2.6",
      "+test=resets,short_reset,dfi_reset_reads,hreset_reads +hclk_ns=9.408",
      "+test=tables",
      "+test=drain,short_reset +period_ns=2.0"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rre_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rre_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Application of Memory Controller Based on FPGA"
    ]
  }
}
