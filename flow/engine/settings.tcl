# Top settings by stage

set design torus_engine
set func_sdc flow/constraints/engine_func.sdc
set block_master buffer_partition

# Synthesis keeps the synchronized resets as single nets, so that no gate
# mixes the raw reset of the scan bypass into other logic and case analysis
# can hold the bypass off.
set kept_nets {core_reset axi_reset}

# Floorplan, partitions beside a vertical spine, numbered as partition_id.
# The outline was frozen with the RTL.
set die_width 255.528
set die_height 352.08
set spine_width 60.0
set midline_channel 10.0
set edge_strip 4.0
set end_margin 2.0
set partition_orientations {NW MY NE R0 SW R180 SE MX}
set block_halo 1.0
set macro_halo 2.0

# Queue memories, in link order (xp xm yp ym zp zm), each near its egress
# with its pins facing into the spine
set queue_offset 24.0

# Floorplan layers
set min_routing_layer M2
set max_routing_layer M7
set side_pin_layers {M4 M6}
set end_pin_layers {M5 M7}
set link_pin_order {rx_valid rx_vc rx_data rx_credit rx_ready tx_valid tx_vc tx_data tx_credit tx_ready}

# The Y links' pins are fixed on M7 where the pin placer put them in run E17,
# as the page "Link pin order" gives them, so that the order handed to the
# PCS holds from one layout to the next: each group's first pin (um from the
# die's west edge) and the pitch of its pins, one M7 track each
set y_pin_layer M7
set y_plus_first_x 119.440
set y_minus_first_x 127.760
set y_pin_pitch 0.128

# Taps
set tap_distance 25

# Power grid
set rail_pitch 0.54
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set m8_width 1.6
set m8_pitch 21.6
set m9_width 1.6
set m9_pitch 21.6

# Placement
set placement_density 0.65
set max_cell_density 0.70

# Scan chains, fifteen on clk and one on axi_clk, from the south end
set scan_enable scan_en
set scan_chains {clk 15 {32 33 34 35 36 37 38 39 40 41 42 43 44 45 46} axi_clk 1 {47}}
set scan_edge bottom
set async_inputs {rst_n axi_rst_n}
set max_chain_length 1000
# Stretch of a chain, in microns, inside which one clock net's flops go
# together. It is longer than the die, so each clock net's flops in a chain
# follow each other.
set scan_window 1000

# Trunk of clk from its port up the spine's centre to the midline
set clock_trunk_buffer BUFx12_ASAP7_75t_L
set clock_trunk_step 60
set clock_trunk_rule clock_trunk

# Clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set memory_masters {fakeregfile_128x64}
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

# Balance of the partition copies against the spine. The tree builder
# balances the spine's registers against each copy's clock pin plus the
# latest of the copy's registers, so the clock stage then delays each copy's
# pin until its registers' mean arrival meets the spine's, by the tables of
# the mean that the partition's views' sessions write.
set block_clock_pin clk
# The spine's mean arrival less each copy's that the stage aims at, on wires
# estimated from placement (ps). Extracted wires put the copies later: the
# trunk's last net, which feeds their leaves, takes 4 to 5 ps more than the
# estimate at both corners, and flat timing of the routed top read the
# offset 0.7 and 3.1 ps lower at SS and 3.5 and 5.8 ps lower at FF than the
# stage's estimate (E18, and a trial on E18 with the first balance aimed at 0).
set block_clock_aim {SS 2 FF 4.5}
# Cells tried for each stage of delay before a copy's pin, the most stages,
# and the least gain in ps, at the worse corner, for which a stage is kept
set block_clock_delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set max_block_clock_delays 4
set block_clock_gain 1.0

# Balance of axi_clk against clk, one buffer at a time
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_balance_step 15
set max_clock_delays 30

# The port registers must stay within 30 ps of the mean arrival
set clock_max_skew 30

# Let a leaf's registers span up to 60 um. Under the builder's own bound the
# tree of E20 had 1,155 buffers with 7 to 11 registers a leaf, against 900
# with 12 to 17 on E18, and drew 0.2 mW more at full load; at 60 um the same
# placement took 905.
set clock_cluster_diameter 60

# Keep hold in hand at the ECO for flat timing, which counts the link ports'
# budgets from the mean arrival over both levels. With 5 ps, a Y- input read
# -4.3 ps flat against +5.6 ps at the top alone.
set hold_margin 10

# Keep setup in hand at the ECO, since the sign-off's slack of one path can
# read 10 ps either side of the flow's
set eco_setup_margin 15

# Routing: M7 alone crosses the partitions, whose abstract blocks M1 to M6
set min_clock_routing_layer M4
set routing_adjustment 0.25
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
