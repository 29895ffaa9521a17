# Torus engine, functional mode

# Core clock and its synchronous half
set period 941
create_clock -name clk -period $period -waveform [list 0 [expr {$period / 2.0}]] [get_ports clk]
create_clock -name axi_clk -period [expr {2 * $period}] -waveform [list 0 $period] [get_ports axi_clk]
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

# Functional mode keeps the scan muxes on their data inputs.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the clock gates and reset synchronizers in use.
set_case_analysis 0 [get_ports scan_mode]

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

# Links, where the PCS abuts
set link_budget 375
set_input_delay {*}$core_outside -max $link_budget $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max $link_budget $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs

# AXI4-Lite, on its own clock
set axi_budget 1035
set_input_delay {*}$axi_outside -max $axi_budget $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max $axi_budget $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Give the core reset a delay too, so that no input is left untimed
set_input_delay {*}$core_outside 0 [get_ports rst_n]

# Scan pins take the links' budget, since nothing in this mode sets theirs
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$core_outside -max $link_budget $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max $link_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Both resets are asserted asynchronously and enter two-flop synchronizers.
# Bound only the wire to the first stage, within one cycle of its clock, and
# drop the hold check, which the synchronizer makes harmless.
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_max_delay -ignore_clock_latency [expr {2 * $period}] -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
