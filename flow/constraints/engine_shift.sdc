# Torus engine, scan shift mode

# Shift clocks, in phase
set period 10000
create_clock -name clk -period $period -waveform [list 0 [expr {$period / 2.0}]] [get_ports clk]
create_clock -name axi_clk -period $period -waveform [list 0 [expr {$period / 2.0}]] [get_ports axi_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The queue memories have only a typical view, so they take 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Shift mode moves every flop onto its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode opens every clock gate and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port groups
set links {xp_* xm_* yp_* ym_* zp_* zm_*}
set link_inputs [get_ports -filter "direction == input" $links]
set link_outputs [get_ports -filter "direction == output" $links]
set axi_inputs [get_ports -filter "direction == input" {axi_aw* axi_w* axi_b* axi_ar* axi_r* axi_rst_n}]
set axi_outputs [get_ports -filter "direction == output" axi_*]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Scan chains, from and to the tester
set scan_budget 4000
set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Other pins keep their functional budgets
set_input_delay {*}$core_outside -max 375 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max 375 $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs
set_input_delay {*}$axi_outside -max 1035 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 1035 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs
set_input_delay {*}$core_outside 0 [get_ports rst_n]

# The tester drives both resets straight through the bypassed synchronizers.
# Bound their wires within the shift cycle and drop the hold check, as in
# functional mode.
set_max_delay -ignore_clock_latency $period -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
