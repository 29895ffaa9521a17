# Buffer partition: sign-off configuration
include = "signoff/partition.limits.toml"
design = "designs/partition.json"
patience = 2

[files]
synth = "build/partition-flow/synth/buffer_partition.v"
def = "build/partition-flow/6_final.def"
gds = "build/partition-flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/partition_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sram/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sram/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

# Port budgets, one set for all four placements, a group each as the
# partition's SDC of each mode sets them (see its table): an input's
# earliest and latest arrival, an output's hold past the clock (negative)
# and the time the top needs after the pin

# Broadcast
[[timing.port]]
name = ["bcast_*"]
input_ns = [0.02, 0.64]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Commands and notice answers
[[timing.port]]
name = ["write_*", "read_*", "sum_*", "notice_accept", "notice_refuse"]
input_ns = [0.02, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Control and partition number
[[timing.port]]
name = ["core_reset", "clock_enable", "partition_id"]
input_ns = [0.035, 0.64]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Feedthrough, receive side, inputs
[[timing.port]]
name = ["ft_rx_ready", "ft_rx_credit*"]
input_ns = [0.02, 0.58]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Feedthrough, transmit side, inputs
[[timing.port]]
name = ["ft_tx_valid", "ft_tx_vc*", "ft_tx_data*"]
input_ns = [0.02, 0.58]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Link receive inputs
[[timing.port]]
name = ["link_rx_valid", "link_rx_vc*", "link_rx_data*"]
input_ns = [-0.015, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Link transmit inputs
[[timing.port]]
name = ["link_tx_ready", "link_tx_credit*"]
input_ns = [-0.02, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Notices
[[timing.port]]
name = ["notice_valid", "notice_output*", "notice_lane*", "notice_counter*"]
output_ns = [-0.025, 0.59]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Return
[[timing.port]]
name = ["return_*"]
output_ns = [-0.005, 0.59]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Free slots
[[timing.port]]
name = ["free_valid", "free_slot*"]
output_ns = [-0.025, 0.565]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Freed tags
[[timing.port]]
name = ["freed_*"]
output_ns = [-0.015, 0.62]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Lane done and overrun
[[timing.port]]
name = ["lane_done*", "overrun"]
output_ns = [0.0, 0.685]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Feedthrough, receive side, outputs
[[timing.port]]
name = ["ft_rx_valid", "ft_rx_vc*", "ft_rx_data*"]
output_ns = [-0.02, 0.565]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Feedthrough, transmit side: the ready, which the top takes through logic
[[timing.port]]
name = ["ft_tx_ready"]
output_ns = [0.0, 0.772]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Feedthrough, transmit side: the credits
[[timing.port]]
name = ["ft_tx_credit*"]
output_ns = [0.0, 0.64]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Link receive outputs
[[timing.port]]
name = ["link_rx_ready", "link_rx_credit*"]
output_ns = [-0.015, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Link transmit outputs
[[timing.port]]
name = ["link_tx_valid", "link_tx_vc*", "link_tx_data*"]
output_ns = [-0.015, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan pins in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [-0.01, 0.62]
output_ns = [-0.02, 0.695]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan pins in shift mode: the tester's 4 ns and the top's share
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [-0.01, 4.3]
output_ns = [-0.02, 4.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Clock pin driver
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"
