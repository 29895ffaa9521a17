rtl/engine_pkg.sv
rtl/clock_gate.sv
rtl/sync_reset.sv
rtl/axi_lite_slave.sv
rtl/config_regs.sv
tests/units/config_tb.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
