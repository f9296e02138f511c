{
  "top": "llr_slice",
  "files": [
    "rtl/llr_pkg.sv",
    "rtl/llr_clock_gate.sv",
    "rtl/llr_sram_256x128.sv",
    "rtl/llr_beat_fix.sv",
    "rtl/llr_fec_decoder.sv",
    "rtl/llr_crc_checker.sv",
    "rtl/llr_rx_ring.sv",
    "rtl/llr_route_table.sv",
    "rtl/llr_egress_queue.sv",
    "rtl/llr_wait_buffer.sv",
    "rtl/llr_forward_engine.sv",
    "rtl/llr_replay_ctrl.sv",
    "rtl/llr_slice_regs.sv",
    "rtl/llr_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "llr_cluster_tb",
    "files": [
      "rtl/llr_reset_pipe.sv",
      "rtl/llr_rx_station.sv",
      "rtl/llr_txl_station.sv",
      "rtl/llr_cfg_station.sv",
      "rtl/llr_landing_buffer.sv",
      "rtl/llr_uplink_allocator.sv",
      "rtl/llr_crossbar.sv",
      "rtl/llr_cfg_unit.sv",
      "rtl/llr_spine.sv",
      "rtl/llr_cluster.sv",
      "tb/llr_tb_pkg.sv",
      "tb/llr_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=replay,walk,burst_end,retried",
      "+test=overtake,drain,held,dropped,refused,hole_drain",
      "+test=contention",
      "+test=recovery",
      "+test=stall,holes",
      "+test=reset,ack_reset,request_reset",
      "+test=config,starve",
      "+test=multicast",
      "+test=respill,awaited,overtaken",
      "+test=resume,boundary"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/llr_tb_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pnr.mk",
    "sdc": [
      "constraints/llr_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_rate_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
