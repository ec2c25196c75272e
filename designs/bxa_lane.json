{
  "top": "bxa_lane",
  "files": [
    "rtl/bxa_pkg.sv",
    "rtl/bxa_clock_mux.sv",
    "rtl/bxa_clock_gate.sv",
    "rtl/bxa_sync.sv",
    "rtl/bxa_reset_sync.sv",
    "rtl/bxa_sram_256x48.sv",
    "rtl/bxa_sram_256x64.sv",
    "rtl/bxa_event_counter.sv",
    "rtl/bxa_lane_clocking.sv",
    "rtl/bxa_input_reg.sv",
    "rtl/bxa_elastic_write.sv",
    "rtl/bxa_elastic_read.sv",
    "rtl/bxa_elastic_buffer.sv",
    "rtl/bxa_frame_aligner.sv",
    "rtl/bxa_cal_access.sv",
    "rtl/bxa_walk_pipe.sv",
    "rtl/bxa_lane_front.sv",
    "rtl/bxa_bank_router.sv",
    "rtl/bxa_write_queue.sv",
    "rtl/bxa_slot_bank.sv",
    "rtl/bxa_adjudicator.sv",
    "rtl/bxa_lane_merge.sv",
    "rtl/bxa_lane_regs.sv",
    "rtl/bxa_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.237,
      "target_ns": 6.237
    },
    {
      "port": "rx_clk",
      "period_ns": 6.237,
      "target_ns": 6.237
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bxa_tb",
    "files": [
      "rtl/bxa_bunch_counter.sv",
      "rtl/bxa_reg_decode.sv",
      "rtl/bxa_top_event_counter.sv",
      "rtl/bxa_record_fifo.sv",
      "rtl/bxa_top_assembly_engine.sv",
      "rtl/bxa_event_builder.sv",
      "rtl/bxa_event_queue.sv",
      "rtl/bxa_uplink.sv",
      "rtl/bxa_top.sv",
      "tb/bxa_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "instance": "dut.u_lane0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=drift",
      "+test=skew",
      "+test=reset_global",
      "+test=reset_rx",
      "+test=reset_core",
      "+test=calibration",
      "+test=underflow"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bxa_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bxa_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
