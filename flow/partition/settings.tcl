# Partition settings by stage

set design buffer_partition
set func_sdc flow/constraints/partition_func.sdc

# Synthesis
set kept_nets {}

# Floorplan of the NE copy (spine edge west, inner end south)
set aspect 1.8
set utilization 0.53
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
set link_pin_order {rx_valid rx_vc rx_data rx_credit rx_ready tx_valid tx_vc tx_data tx_credit tx_ready}
set supply_pin_layer M6

# Taps
set tap_distance 25

# Power grid
set rail_pitch 0.54
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4

# Placement
set placement_density 0.65
set max_cell_density 0.70

# Scan chains, which start and end at the spine edge
set scan_enable scan_en
set scan_chains {clk 8 {0 1 2 3 4 5 6 7}}
set scan_edge left
set async_inputs {}
set max_chain_length 1000
# Order the chains by location alone. Few of the partition's links cross
# gated branches, and grouping by clock net cost hold margin in a trial.
set scan_window 0

# Clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set memory_clock_pins {clk wclk rclk}
set root_gate u_root_gate.u_icg

# The port registers must stay within 5% of the period (47 ps) of the mean
# arrival, so the tree may not trade more skew than this for slack.
set clock_max_skew 40

# Keep hold in hand for flat timing across the hierarchy, which can read hold
# inside the partition a few ps worse than the partition alone
set hold_margin 10

# Routing
set min_clock_routing_layer M4
set routing_adjustment 0.25
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
