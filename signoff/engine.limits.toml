# Torus packet engine, top level: the specification's limits
kind = "block"
kit = "asap7"

# Planned size of the top's own logic (spine, about 17,000 cells), doubled as a ceiling
cells = 34000

# IR-drop share of the top level (the partition has the other 1.0% of 3%)
[limits]
ir_drop_pct = 2.0

# M7 is the only signal layer over partitions; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Descriptor queue memories at the top, per instance
[power.macro_mw]
fakeregfile_128x64 = 0.9

# Clocks, functional mode
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# Clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Link ports, functional mode (the PCS abuts)
[[timing.port]]
name = ["xp_*", "xm_*", "yp_*", "ym_*", "zp_*", "zm_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# AXI4-Lite ports, functional mode, on axi_clk
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.035]
output_ns = [0.0, 1.035]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports, shift mode
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Uncontended latency, worst of the 30 port pairs, in cycles
[[goal]]
figure = "bench_worst_latency_cycles"
max = 16

# Sustained rate under uniform random unicast, packets a cycle
[[goal]]
figure = "bench_unicast_packets_per_cycle"
min = 1.35

# Die outline, frozen with the RTL: two partitions of 93.744 x 169.02 um
# (53% starting utilization, 1:1.8) beside the 60 um spine, with the 10 um
# midline channel and the edge strips
[[goal]]
figure = "die_area_um2"
max = 90000
