rtl/engine_pkg.sv
rtl/sram/fakeram_256x64.v
rtl/sram/fakeregfile_128x64.v
rtl/clock_gate.sv
rtl/bank_ram.sv
rtl/counter_ram.sv
rtl/write_select.sv
rtl/read_lanes.sv
rtl/slot_free_list.sv
rtl/reference_counts.sv
rtl/notice_arbiter.sv
rtl/link_feedthrough.sv
rtl/buffer_partition.sv
rtl/lane_input_queue.sv
rtl/lane_notice_picker.sv
rtl/accumulation_lane.sv
tests/units/free_slot_monitor.sv
tests/units/partition_tb.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
