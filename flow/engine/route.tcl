# Top routing

set start_stage 4_cts
set corners {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]

# Close the queue memories' pin edge on M4, as at the partition: the router
# puts pin access metal into the 76 nm gap that their abstract leaves
set master [[ord::get_db] findMaster fakeregfile_128x64]
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] eq "M4" && [$box xMin] > 0} {
    odb::dbBox_create $master [$box getTechLayer] 0 [$box yMin] [$box xMin] [$box yMax]
  }
}

# Route globally, the clock on M4 and above. Over the partitions only M7 is
# free, since their abstract blocks M1 to M6.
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

# Repair slew and setup on the global routes, then route the changed nets
# again. Hold waits for the ECO's extracted wires, because the global routes'
# estimate puts the spine's gated registers about 30 ps later than extraction
# does, and repair here buffered partition-to-spine paths that met hold by 20
# to 100 ps once routed.
global_route -start_incremental
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_corners $build 5_global_repair $corners

# Route in detail up to M7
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
