# Flat timing case: setup uncertainty beyond the period

# Every path on clk must then fail setup
set_clock_uncertainty -setup 5000 [get_clocks clk]
