# Buffer partition, scan shift mode

# Shift clock
set period 10000
create_clock -name clk -period $period -waveform [list 0 [expr {$period / 2.0}]] [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The memories have only a typical view, so they take 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Shift mode moves every flop onto its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode opens every clock gate and bypasses the reset paths.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port groups
set spine_inputs [get_ports -filter "direction == input" {partition_id core_reset clock_enable bcast_* write_* read_* sum_* notice_* ft_*}]
set spine_outputs [get_ports -filter "direction == output" {return_* free_* freed_* lane_done* notice_* overrun ft_*}]
set link_inputs [get_ports -filter "direction == input" link_*]
set link_outputs [get_ports -filter "direction == output" link_*]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains, from and to the tester
set scan_budget 4000
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Other pins keep their functional budgets
set_input_delay {*}$outside -max 376 $spine_inputs
set_input_delay {*}$outside -min 20 $spine_inputs
set_output_delay {*}$outside -max 565 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
set_input_delay {*}$outside -max 405 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 405 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs
