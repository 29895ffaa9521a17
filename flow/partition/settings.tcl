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
