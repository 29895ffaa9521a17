{
  "top": "buffer_partition",
  "files": [
    "rtl/engine_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/bank_ram.sv",
    "rtl/counter_ram.sv",
    "rtl/write_select.sv",
    "rtl/read_lanes.sv",
    "rtl/slot_free_list.sv",
    "rtl/reference_counts.sv",
    "rtl/link_feedthrough.sv",
    "rtl/notice_arbiter.sv",
    "rtl/lane_input_queue.sv",
    "rtl/lane_notice_picker.sv",
    "rtl/accumulation_lane.sv",
    "rtl/buffer_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "core_reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "engine_tb",
    "files": [
      "rtl/axi_lite_slave.sv",
      "rtl/bank_scheduler.sv",
      "rtl/bus_station.sv",
      "rtl/config_regs.sv",
      "rtl/credit_return.sv",
      "rtl/descriptor_queue.sv",
      "rtl/link_egress.sv",
      "rtl/link_ingress.sv",
      "rtl/notice_router.sv",
      "rtl/partition_enable.sv",
      "rtl/queue_ram.sv",
      "rtl/ready_hold.sv",
      "rtl/route_compute.sv",
      "rtl/sync_reset.sv",
      "rtl/torus_engine.sv",
      "tb/bench_pkg.sv",
      "tb/link_neighbour.sv",
      "tb/axi_master.sv",
      "tb/engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part_ne",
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
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/partition/settings.tcl",
    "sdc": [
      "flow/constraints/partition_func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
