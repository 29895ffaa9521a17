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

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# One set of budgets for all four copies, a row for each pin group: its
# ports, the most of the cycle that the top may use outside (max) and the
# earliest the top may deliver an input or take an output (min), in ps.
# An input's max is its latest arrival and its min its earliest. An
# output's max is the time that the top needs after the pin and its min
# the time after the clock for which the top needs the old value held, as
# a negative delay. Each max lies between the worst of the four copies in
# flat timing of the routed levels, with a margin, and what the
# partition's own paths behind the pin leave; the min budgets likewise.
# The page "Partition port budgets" gives the figures and the margins.
#
# A register in the spine launches every spine input, and its
# clock-to-output and the run along the spine put the earliest of them
# after the copies' mean arrival at FF (28.3 ps at the earliest once the
# spine's clock was balanced to the copies' mean, on P12), so their min
# budget is 20 ps, and 35 ps for the control pins, whose earliest came
# 47.7 ps after (E20 and P14).
# The spine's registers capture the partition's outputs at the same mean, so
# the outputs into the spine are held 25 ps past the clock at the most. The
# link pins take the top's link budget of 375 ps, its port buffer and the
# strip to the partition.
set input_budgets {
  bcast_*                                       640  20
  {write_* read_* sum_* notice_accept notice_refuse}  500  20
  {core_reset clock_enable partition_id}        640  35
  {ft_rx_ready ft_rx_credit*}                   580  20
  {ft_tx_valid ft_tx_vc* ft_tx_data*}           580  20
  {link_rx_valid link_rx_vc* link_rx_data*}     560 -15
  {link_tx_ready link_tx_credit*}               560 -20
  {scan_en scan_mode scan_in*}                  620 -10
}
set output_budgets {
  {notice_valid notice_output* notice_lane* notice_counter*}  590 -25
  {return_*}                                    590  -5
  {free_valid free_slot*}                       565 -25
  {freed_*}                                     620 -15
  {lane_done* overrun}                          685   0
  {ft_rx_valid ft_rx_vc* ft_rx_data*}           565 -20
  ft_tx_ready                                   772   0
  ft_tx_credit*                                 640   0
  {link_rx_ready link_rx_credit*}               560 -15
  {link_tx_valid link_tx_vc* link_tx_data*}     560 -15
  {scan_out*}                                   695 -20
}

# Every pin keeps its functional budgets
foreach {group max min} $input_budgets {
  set_input_delay {*}$outside -max $max [get_ports $group]
  set_input_delay {*}$outside -min $min [get_ports $group]
}
foreach {group max min} $output_budgets {
  set_output_delay {*}$outside -max $max [get_ports $group]
  set_output_delay {*}$outside -min $min [get_ports $group]
}

# but the scan chains, which run from and to the tester: its 4,000 ps and the
# top's share of the cycle between its scan ports and the partition's,
# about 300 ps. These replace the functional max budgets.
set_input_delay {*}$outside -max 4300 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$outside -max 4350 [get_ports scan_out*]
