rtl/engine_pkg.sv
rtl/sram/fakeram_256x64.v
rtl/sram/fakeregfile_128x64.v
rtl/accumulation_lane.sv
rtl/axi_lite_slave.sv
rtl/bank_ram.sv
rtl/bank_scheduler.sv
rtl/buffer_partition.sv
rtl/bus_station.sv
rtl/clock_gate.sv
rtl/config_regs.sv
rtl/counter_ram.sv
rtl/credit_return.sv
rtl/descriptor_queue.sv
rtl/lane_input_queue.sv
rtl/lane_notice_picker.sv
rtl/link_egress.sv
rtl/link_feedthrough.sv
rtl/link_ingress.sv
rtl/notice_arbiter.sv
rtl/notice_router.sv
rtl/partition_enable.sv
rtl/queue_ram.sv
rtl/read_lanes.sv
rtl/ready_hold.sv
rtl/reference_counts.sv
rtl/route_compute.sv
rtl/slot_free_list.sv
rtl/sync_reset.sv
rtl/torus_engine.sv
rtl/write_select.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
tb/bench_pkg.sv
tb/link_neighbour.sv
tb/axi_master.sv
tb/link_monitor.sv
tb/pair_tb.sv
