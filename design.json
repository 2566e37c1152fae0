{
  "top": "patuxent_pb",
  "files": [
    "rtl/pb_sync.sv",
    "rtl/pb_reset_sync.sv",
    "rtl/pb_clock_gate.sv",
    "rtl/pb_sram_256x128.sv",
    "rtl/pb_regfile_128x64.sv",
    "rtl/pb_ingress.sv",
    "rtl/pb_free_bank.sv",
    "rtl/pb_write_allocator.sv",
    "rtl/pb_link_bank.sv",
    "rtl/pb_link_store.sv",
    "rtl/pb_queue_manager.sv",
    "rtl/pb_request_lane.sv",
    "rtl/pb_walk_engine.sv",
    "rtl/pb_read_scheduler.sv",
    "rtl/pb_dequeue.sv",
    "rtl/pb_data_bank.sv",
    "rtl/pb_data_store.sv",
    "rtl/pb_egress_stream.sv",
    "rtl/pb_egress.sv",
    "rtl/pb_flow_control.sv",
    "rtl/pb_apb_slave.sv",
    "rtl/pb_config_crossing.sv",
    "rtl/pb_statistics.sv",
    "rtl/pb_registers.sv",
    "rtl/patuxent_pb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "patuxent_pb_tb",
    "files": [
      "tb/pb_tb_pkg.sv",
      "tb/patuxent_pb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=latency",
      "+test=collisions",
      "+test=full_drops",
      "+test=flow_control",
      "+test=apb",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=xoff_midpacket",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/pb_tb_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/patuxent_pb/setup.tcl",
    "sdc": [
      "constraints/patuxent_pb.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_segments_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Jeong, Implementation of a Shared Buffer ATM Switch Embedded Scalable Pipelined Buffer Memory, section II.2 Queue Structure"
    ]
  }
}