rtl/engine_pkg.sv
rtl/credit_return.sv
tests/units/credit_tb.sv
