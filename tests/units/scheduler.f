rtl/engine_pkg.sv
rtl/clock_gate.sv
rtl/bank_scheduler.sv
tests/units/scheduler_tb.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
