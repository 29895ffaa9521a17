# Top placement

set start_stage 2_floorplan
source [file join [file dirname [info script]] setup.tcl]
check_macros
check_supplies

# Buffer the ports in the strips beside them, clocks aside
buffer_ports -inputs -outputs

# Place once to find where the flops lie, then stitch the chains by place
global_placement -skip_io -density $placement_density
stitch_scan_chains $scan_chains $async_inputs $scan_edge $build/3_place.chains.rpt
check_constraints

# Place the pins by their loads within their regions, then place again for timing
place_pins -hor_layers $side_pin_layers -ver_layers $end_pin_layers
global_placement -timing_driven -density $placement_density

# Repair on placement wires
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

# Check what CI holds the placement to
estimate_parasitics -placement
check_constraints
check_macros
check_supplies

report_stage $build 3_place
save_stage $build 3_place
write_verilog $build/3_place.v
