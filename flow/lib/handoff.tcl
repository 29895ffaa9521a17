# Hand-off views of a routed level

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source $flow_root/flow/lib/flow.tcl
source $flow_root/flow/$::env(LEVEL)/settings.tcl
set build $::env(BUILD)

# Read the routed database, with the partition's views at the top
if {$::env(LEVEL) eq "engine"} {
  read_libraries SS $::env(PARTITION_VIEWS)/${block_master}_SS.lib
} else {
  read_libraries SS
}
read_db $build/6_final.odb

# Extract the wires; the kit has one set of rules for every corner
source $rc_file
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/6_final.spef

# Write the functional constraints as timed with the tree
set clock_tree_built 1
read_constraints $flow_root/$func_sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $build/6_final.sdc
puts "hand-off: $build/6_final.spef and 6_final.sdc written"
