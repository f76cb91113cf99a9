{
  "top": "lobsterpot_phy",
  "files": [
    "rtl/lp_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/phase_track.sv",
    "rtl/lane_status.sv",
    "rtl/fifo_pointer.sv",
    "rtl/capture_fifo.sv",
    "rtl/rd_schedule.sv",
    "rtl/rd_gearbox_h.sv",
    "rtl/ecc_decode.sv",
    "rtl/rd_burst_stage.sv",
    "rtl/rd_gearbox_q.sv",
    "rtl/rd_path.sv",
    "rtl/wr_coarse_delay.sv",
    "rtl/wr_gearbox_h.sv",
    "rtl/wr_burst_stage.sv",
    "rtl/wr_gearbox_phy.sv",
    "rtl/wr_fine_delay.sv",
    "rtl/wr_path.sv",
    "rtl/byte_lane.sv",
    "rtl/sram_256x128.sv",
    "rtl/divider_set.sv",
    "rtl/clock_reset_unit.sv",
    "rtl/apb_regfile.sv",
    "rtl/core_regs.sv",
    "rtl/dfi_pipe.sv",
    "rtl/lfsr32.sv",
    "rtl/train_log_read.sv",
    "rtl/train_sequencer.sv",
    "rtl/train_lane.sv",
    "rtl/training.sv",
    "rtl/tracking_engine.sv",
    "rtl/lobsterpot_phy.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_phy",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "rdqs_div0",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "rdqs_div1",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "rdqs_div2",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "rdqs_div3",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "clk_rst_n",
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
    "top": "lobsterpot_tb",
    "files": [
      "tb/lp_model.sv",
      "tb/lobsterpot_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=phases",
      "+test=ecc",
      "+test=coding",
      "+test=wrdelay",
      "+test=training",
      "+test=tracking",
      "+test=reset_core",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=strobe",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/lp_model.sv",
  "macros": [
    "byte_lane",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lobsterpot_phy/config.mk",
    "sdc": [
      "constraints/lobsterpot_phy.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_gbytes_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Event Driven Data Processing Architecture"
    ]
  }
}
