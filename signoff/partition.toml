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
