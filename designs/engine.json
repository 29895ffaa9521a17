{
  "top": "torus_engine",
  "files": [
    "rtl/engine_pkg.sv",
    "rtl/accumulation_lane.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/bank_ram.sv",
    "rtl/bank_scheduler.sv",
    "rtl/buffer_partition.sv",
    "rtl/bus_station.sv",
    "rtl/clock_gate.sv",
    "rtl/config_regs.sv",
    "rtl/counter_ram.sv",
    "rtl/credit_return.sv",
    "rtl/descriptor_queue.sv",
    "rtl/lane_input_queue.sv",
    "rtl/lane_notice_picker.sv",
    "rtl/link_egress.sv",
    "rtl/link_feedthrough.sv",
    "rtl/link_ingress.sv",
    "rtl/notice_arbiter.sv",
    "rtl/notice_router.sv",
    "rtl/partition_enable.sv",
    "rtl/queue_ram.sv",
    "rtl/read_lanes.sv",
    "rtl/ready_hold.sv",
    "rtl/reference_counts.sv",
    "rtl/route_compute.sv",
    "rtl/slot_free_list.sv",
    "rtl/sync_reset.sv",
    "rtl/torus_engine.sv",
    "rtl/write_select.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "axi_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "engine_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/link_neighbour.sv",
      "tb/axi_master.sv",
      "tb/engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=latency",
      "+test=workload",
      "+test=multicast",
      "+test=accumulate",
      "+test=drops",
      "+test=stall",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=link_reset",
      "+test=mixed",
      "+test=link_close"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/engine_model.py",
  "macros": [
    "buffer_partition",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/settings.tcl",
    "sdc": [
      "flow/constraints/engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_unicast_packets_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
