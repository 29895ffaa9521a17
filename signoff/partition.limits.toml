# Torus packet engine, buffer partition: the specification's limits
kind = "block"
kit = "asap7"

# Planned size with two accumulation lanes (about 23,000 cells), doubled as a ceiling
cells = 46000

# IR-drop share of the partition (the top has the other 2.0% of 3%)
[limits]
ir_drop_pct = 1.0

# Partitions route M1 to M6 and keep M7 free for the top
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Bank and counter memories, per instance
[power.macro_mw]
fakeram_256x64 = 1.4
fakeregfile_128x64 = 0.9

# Clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# Clock, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Die outline, frozen with the RTL: 93.744 x 169.02 um, sized at 53%
# starting utilization with aspect 1:1.8
[[goal]]
figure = "die_area_um2"
max = 15850
