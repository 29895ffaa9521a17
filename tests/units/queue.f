rtl/engine_pkg.sv
rtl/sram/fakeregfile_128x64.v
rtl/clock_gate.sv
rtl/queue_ram.sv
rtl/descriptor_queue.sv
tests/units/queue_tb.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
