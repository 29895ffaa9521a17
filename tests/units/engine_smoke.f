rtl/engine_pkg.sv
rtl/sram/fakeram_256x64.v
rtl/sram/fakeregfile_128x64.v
rtl/clock_gate.sv
rtl/sync_reset.sv
rtl/bank_ram.sv
rtl/queue_ram.sv
rtl/counter_ram.sv
rtl/bus_station.sv
rtl/descriptor_queue.sv
rtl/link_egress.sv
rtl/bank_scheduler.sv
rtl/notice_router.sv
rtl/partition_enable.sv
rtl/route_compute.sv
rtl/link_ingress.sv
rtl/credit_return.sv
rtl/config_regs.sv
rtl/axi_lite_slave.sv
rtl/link_feedthrough.sv
rtl/write_select.sv
rtl/slot_free_list.sv
rtl/reference_counts.sv
rtl/notice_arbiter.sv
rtl/read_lanes.sv
rtl/lane_input_queue.sv
rtl/lane_notice_picker.sv
rtl/accumulation_lane.sv
rtl/buffer_partition.sv
rtl/ready_hold.sv
rtl/torus_engine.sv
tests/units/engine_smoke_tb.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
