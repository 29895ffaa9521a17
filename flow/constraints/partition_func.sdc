# Buffer partition, functional mode

# Core clock
set period 941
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

# Functional mode keeps the scan muxes on their data inputs.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the clock gates and reset paths under their own enables.
set_case_analysis 0 [get_ports scan_mode]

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

# Spine edge, from and to station registers beside the partition. A register
# in the spine launches every spine input, and its clock-to-output and the run
# along the spine put the earliest of them 24 ps after the mean arrival at FF
# in every copy (flat timing of the routed levels), so the min budget is 20 ps.
set spine_share 0.4
set spine_min_input 20
set_input_delay {*}$outside -max [expr {$spine_share * $period}] $spine_inputs
set_input_delay {*}$outside -min $spine_min_input $spine_inputs
set_output_delay {*}$outside -max [expr {(1 - $spine_share) * $period}] $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Outer edge, the link budget plus the top's port buffer and its 4 um strip
set link_budget 375
set port_buffer_and_strip 30
set_input_delay {*}$outside -max [expr {$link_budget + $port_buffer_and_strip}] $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max [expr {$link_budget + $port_buffer_and_strip}] $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Scan pins lie on the spine edge and take its budget
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -max [expr {$spine_share * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {(1 - $spine_share) * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
