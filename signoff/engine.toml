# Torus packet engine, top level: sign-off configuration
include = "signoff/engine.limits.toml"
design = "designs/engine.json"
patience = 3
related_clocks = [["clk", "axi_clk"]]

# Partition views from the routed partition; CI reads those of the placed one
[vars]
views = "6_final"

[files]
synth = "build/engine-flow/synth/torus_engine.v"
def = "build/engine-flow/7_eco.def"
gds = "build/engine-flow/7_eco.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/engine_shift.sdc"]

[[macro]]
name = "buffer_partition"
lef = "build/partition-flow/views/$views/buffer_partition.lef"
gds = "build/partition-flow/6_final.gds"
report = "build/signoff-runs/partition/report.json"
lib = { slow = "build/partition-flow/views/$views/buffer_partition_SS.lib", typical = "build/partition-flow/views/$views/buffer_partition_TT.lib", fast = "build/partition-flow/views/$views/buffer_partition_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sram/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sram/fakeregfile_128x64.v"]

# Scan mode bypasses both synchronizers so that the tester drives reset
# directly. The sign-off searches no crossings in the shift mode, which only
# shifts the chains, so that mode has no entry.
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset pin enters through its own two-flop synchronizer"


[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

# Clock and reset pin drivers
[[timing.port]]
name = ["clk", "axi_clk", "rst_n"]
driver = "BUFx4_ASAP7_75t_R"

# Scan pins in functional mode carry the link budget
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Links and AXI4-Lite keep their budgets in shift mode
[[timing.port]]
name = ["xp_*", "xm_*", "yp_*", "ym_*", "zp_*", "zm_*"]
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 1.035]
output_ns = [0.0, 1.035]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Code that only scan mode reaches

[[coverage.exclude]]
module = "config_regs"
text = ["end else if (table_write) begin"]
reason = "the table clock runs only while table_write or core_reset is high, so the missing else arm can run only when scan_mode opens the gate"

# AXI4-Lite inputs that the register map never reads
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wdata[11]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[19]", "axi_wdata[23]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "accesses are whole words, so address bits 1 and 0 are ignored, and no register of the map holds a writable bit at data bits 11, 13 to 15, 19, 23 or 27 to 31"
