# Torus packet engine, top level: sign-off configuration
include = "signoff/engine.limits.toml"
design = "designs/engine.json"
patience = 3
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/engine-flow/synth/torus_engine.v"
def = "build/engine-flow/6_final.def"
gds = "build/engine-flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/engine_shift.sdc"]

[[macro]]
name = "buffer_partition"
lef = "build/partition-flow/views/buffer_partition.lef"
gds = "build/partition-flow/6_final.gds"
lib = { slow = "build/partition-flow/views/buffer_partition_SS.lib", fast = "build/partition-flow/views/buffer_partition_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sram/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sram/fakeregfile_128x64.v"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset pin enters through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "scan mode bypasses both reset synchronizers so that the tester drives reset directly"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"
