# Partition settings by stage

set design buffer_partition
set func_sdc flow/constraints/partition_func.sdc

# Synthesis
set kept_nets {}

# Floorplan of the NE copy (spine edge west, inner end south). The outline
# was frozen with the RTL at 53% starting utilization and aspect 1:1.8.
set die_width 93.744
set die_height 169.02
set utilization 0.53
set utilization_tolerance 0.02
set spine_strip 8.0
set inner_strip 6.0
set outer_strip 4.0
set macro_halo 2.0
set bank_channel 12.0
set lane_channel 10.0

# Floorplan layers
set min_routing_layer M2
set max_routing_layer M6
set pin_layers {M4 M6}
set supply_pin_layer M6

# Pin plan, distances from the inner end. The link keeps the PCS's order on
# M4. The spine-edge groups alternate M4 and M6, one pin every 0.096 um (every
# fourth M4 and every third M6 track). Return and broadcast meet the return
# and midline stations at the midline, the return nearest, since its 1,560 top
# nets each run to the station; the feedthrough faces its link.
set pin_step 0.096
set group_gap 0.48
set link_pin_order {rx_valid rx_vc rx_data rx_credit rx_ready tx_valid tx_vc tx_data tx_credit tx_ready}
set link_pin_start 122.124
set link_pin_layers {M4}
set spine_pin_layers {M4 M6}
set spine_pin_groups {
  return      1.0     {return_valid return_data}
  notices     next    {notice_valid notice_lane notice_counter notice_output free_valid free_slot freed_valid freed_tag lane_done overrun}
  commands    next    {notice_accept notice_refuse write_valid write_link write_slot write_refs write_tag read_valid read_slot read_outputs sum_valid sum_lane sum_counter sum_output}
  control     next    {core_reset clock_enable scan_en scan_mode partition_id}
  broadcast   next    {bcast_valid bcast_accum bcast_expected bcast_output bcast_data}
  clock       next    {clk}
  feedthrough 122.124 {ft_rx_valid ft_rx_vc ft_rx_data ft_rx_credit ft_rx_ready ft_tx_valid ft_tx_vc ft_tx_data ft_tx_credit ft_tx_ready}
}

# Taps
set tap_distance 25

# Power grid
set rail_pitch 0.54
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513

# Placement
set placement_density 0.65
set max_cell_density 0.70

# Scan chains, which start and end at the spine edge
set scan_enable scan_en
set scan_chains {clk 8 {0 1 2 3 4 5 6 7}}
set scan_edge left
set async_inputs {}
set max_chain_length 1000
# Stretch of a chain, in microns, inside which one clock net's flops go
# together. It is longer than the die, so each clock net's flops in a chain
# follow each other and few links join two gated branches.
set scan_window 1000

# Clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set memory_masters {fakeram_256x64 fakeregfile_128x64}
# Clock each memory ahead of the registers of its clock, by its own buffer
# moved up the tree. The memories ask 50 ps of hold at every input, and on
# P12 and E18, clocked with their registers, their inputs needed up to 25 ps
# more at FF (and the margin) while the input paths kept over 150 ps of setup
# at SS once their hold buffers are counted back.
set memory_clock_buffer BUFx12_ASAP7_75t_L
set memory_clock_lead 25
# Most that a memory's move may put its registers later at FF (ps). On E21 a
# queue memory's buffer, moved two levels up with its long wire on the tree's
# net, put its registers 34 ps later and a scan port register 77 ps off the
# mean.
set memory_clock_slack 2

set root_gate u_root_gate.u_icg

# The port registers must stay within 5% of the period (47 ps) of the mean
# arrival, so the tree may not trade more skew than this for slack.
set clock_max_skew 40

# Keep hold in hand for the routing after repair, which took about 3 ps of
# the margin in the last layout, while flat timing read the copies' own paths
# 0.4 ps worse than the partition alone
set hold_margin 5

# Routing
set min_clock_routing_layer M4
set routing_adjustment 0.25
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
