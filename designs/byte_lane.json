{
  "top": "byte_lane",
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
    "rtl/byte_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_phy",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "clk_h",
      "period_ns": 1.875,
      "target_ns": 1.875
    },
    {
      "port": "clk_q",
      "period_ns": 3.75,
      "target_ns": 3.75
    },
    {
      "port": "rdqs_div",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lobsterpot_tb",
    "files": [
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
      "rtl/lobsterpot_phy.sv",
      "tb/lp_model.sv",
      "tb/lobsterpot_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/byte_lane/config.mk",
    "sdc": [
      "constraints/byte_lane.func.sdc"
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
  },
  "more_resets": [
    {
      "port": "clk_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
