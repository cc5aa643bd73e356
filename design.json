{
  "top": "jmx_top",
  "files": [
    "rtl/jmx_pkg.sv",
    "rtl/jmx_allocator.sv",
    "rtl/jmx_axi_slave.sv",
    "rtl/jmx_bank.sv",
    "rtl/jmx_bus_hub.sv",
    "rtl/jmx_cand_fifo.sv",
    "rtl/jmx_check_arm.sv",
    "rtl/jmx_candidate_input.sv",
    "rtl/jmx_clock_divider.sv",
    "rtl/jmx_clock_gate.sv",
    "rtl/jmx_context_store.sv",
    "rtl/jmx_context_update.sv",
    "rtl/jmx_first_one.sv",
    "rtl/jmx_hub.sv",
    "rtl/jmx_issue_slot.sv",
    "rtl/jmx_lane.sv",
    "rtl/jmx_lockup_latch.sv",
    "rtl/jmx_match_queue.sv",
    "rtl/jmx_north_output.sv",
    "rtl/jmx_packet_input.sv",
    "rtl/jmx_pair_station.sv",
    "rtl/jmx_part.sv",
    "rtl/jmx_registers.sv",
    "rtl/jmx_reset_pipe.sv",
    "rtl/jmx_rr_pick.sv",
    "rtl/jmx_step_pipeline.sv",
    "rtl/jmx_top.sv",
    "rtl/jmx_write_path.sv",
    "rtl/jmx_write_request.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.853,
      "target_ns": 0.853
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "jmx_tb",
    "files": [
      "model/jmx_model.sv",
      "tb/jmx_stream_pkg.sv",
      "tb/jmx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=early",
      "+test=stall",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=both_reset",
      "+test=limits",
      "+test=axi",
      "+test=expiry",
      "+test=stall +seed=2",
      "+test=queue",
      "+test=workload +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jmx_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_32x46",
    "jmx_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/jmx_top/config.mk",
    "sdc": [
      "constraints/jmx_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
