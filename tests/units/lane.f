rtl/engine_pkg.sv
rtl/sram/fakeregfile_128x64.v
rtl/clock_gate.sv
rtl/counter_ram.sv
rtl/lane_input_queue.sv
rtl/lane_notice_picker.sv
rtl/accumulation_lane.sv
tests/units/lane_tb.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
