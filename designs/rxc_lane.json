{
  "top": "rxc_lane",
  "files": [
    "rtl/rxc_pkg.sv",
    "rtl/rxc_assembler.sv",
    "rtl/rxc_beat_buffer.sv",
    "rtl/rxc_clock_gate.sv",
    "rtl/rxc_column.sv",
    "rtl/rxc_funnel.sv",
    "rtl/rxc_lane.sv",
    "rtl/rxc_lane_back.sv",
    "rtl/rxc_lane_front.sv",
    "rtl/rxc_lane_input.sv",
    "rtl/rxc_lane_regs.sv",
    "rtl/rxc_output_queue.sv",
    "rtl/rxc_record_ring.sv",
    "rtl/rxc_release.sv",
    "rtl/rxc_reorder.sv",
    "rtl/rxc_slots.sv",
    "rtl/rxc_sram_128x64.sv",
    "rtl/rxc_sram_64x64.sv",
    "rtl/rxc_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rxc_top_tb",
    "instance": "dut.u_lane0",
    "files": [
      "rtl/rxc_arbiter.sv",
      "rtl/rxc_config.sv",
      "rtl/rxc_egress.sv",
      "rtl/rxc_gray_sync.sv",
      "rtl/rxc_holding_buffer.sv",
      "rtl/rxc_ingress.sv",
      "rtl/rxc_joint_clear.sv",
      "rtl/rxc_mailbox.sv",
      "rtl/rxc_reset_sync.sv",
      "rtl/rxc_staging.sv",
      "rtl/rxc_status.sv",
      "rtl/rxc_sync.sv",
      "rtl/rxc_top.sv",
      "tb/rxc_ref_pkg.sv",
      "tb/rxc_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=reorder",
      "+test=batches",
      "+test=config",
      "+test=resets",
      "+test=overlap",
      "+test=errors",
      "+test=backpressure",
      "+test=columns",
      "+test=flush",
      "+test=flush_order"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rxc_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rxc_lane.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
