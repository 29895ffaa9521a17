# Partition placement

set start_stage 2_floorplan
source [file join [file dirname [info script]] setup.tcl]
check_macros
check_supplies

# Place once to find where the flops lie, then stitch the chains by place
global_placement -skip_io -density $placement_density
stitch_scan_chains $scan_chains $async_inputs $scan_edge $build/3_place.chains.rpt
check_constraints

# Move each scan pin beside the flop at its end of the chain, then place
# again for timing
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set west [expr {double([[$block getDieArea] xMin]) / $units}]
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} continue
  set iterms [[$bterm getNet] getITerms]
  if {![llength $iterms]} {
    error "[$bterm getName] joins no flop"
  }
  set box [[[lindex $iterms 0] getInst] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  place_pin -pin_name [$bterm getName] -layer [lindex $spine_pin_layers 0] -location [list $west $y] -force_to_die_boundary
}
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
