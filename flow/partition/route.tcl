# Partition routing

set start_stage 4_cts
set corners {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]

# Close the counter memories' pin edge on M4. Their abstract leaves 76 nm
# between the pins and the M4 obstruction, and the router puts pin access
# metal into that gap, which left 668 spacing faults and shorts there on the
# first route; a routing blockage in the gap was routed over all the same.
# Extend the obstruction to the edge in this session's copy of the abstract,
# as the banks' own is. The DEF still names the kit's abstract, which sees
# no wire in the gap.
set master [[ord::get_db] findMaster fakeregfile_128x64]
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] eq "M4" && [$box xMin] > 0} {
    odb::dbBox_create $master [$box getTechLayer] 0 [$box yMin] [$box xMin] [$box yMax]
  }
}

# Route globally, the clock on M4 and above
set_routing_layers -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set congestion_report $build/5_global_route.congestion.rpt
if {[catch {global_route -congestion_report_file $congestion_report} message]} {
  error "global route overflows ($message); the crowded places are in $congestion_report"
}
puts "global route: no overflow"

# Time on the global routes
estimate_parasitics -global_routing
report_corners $build 5_global_route $corners
save_stage $build 5_global_route

# Repair on the global routes, then route the changed nets again. Repair
# slew with the scan controls free, then hold them again. The timer gives a
# net under case analysis no slew, so repair left the scan_en tree alone, and
# the sign-off, which times its slew, saw 415 ps there at SS against 320.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
read_constraints $flow_root/$func_sdc
set_propagated_clock [all_clocks]
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_corners $build 5_global_repair $corners

# Route in detail up to M6
detailed_route -output_drc $build/5_route.drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
save_stage $build 5_route

# Fill the rows
filler_placement $filler_cells
global_connect
check_placement -verbose
save_stage $build 6_final
write_verilog $build/6_final.v

# Time on extracted wires, after the database is written, since extraction
# drops the router's patches
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_corners $build 6_final $corners
report_stage $build 6_final
