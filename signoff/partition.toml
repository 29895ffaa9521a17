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

# Spine edge, the same in all four placements: inputs arrive from a spine
# register no earlier than 20 ps and by 40% of the period, outputs leave a
# register and are due by 40%
[[timing.port]]
name = ["partition_id", "core_reset", "clock_enable", "bcast_*", "write_*", "read_*", "sum_*", "notice_*", "return_*", "free_*", "freed_*", "lane_done*", "overrun", "ft_*"]
input_ns = [0.02, 0.376]
output_ns = [0.0, 0.564]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Outer edge: the link budget of 375 ps plus the top's port buffer and strip
[[timing.port]]
name = ["link_*"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.405]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan pins: the spine edge's budget in functional mode, the tester's 4 ns in shift
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.564]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Clock pin driver
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"
