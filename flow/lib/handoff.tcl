# Hand-off views of a routed level

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source $flow_root/flow/lib/flow.tcl
source $flow_root/flow/$::env(LEVEL)/settings.tcl
set build $::env(BUILD)
set stage $::env(STAGE)

# A session given SDC_OUT writes that one mode's constraints and nothing else
set sdc_only [info exists ::env(SDC_OUT)]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set mode_sdc [expr {$mode eq "func" ? $func_sdc : "flow/constraints/$::env(LEVEL)_$mode.sdc"}]
set sdc_out [expr {$sdc_only ? $::env(SDC_OUT) : "$build/$stage.sdc"}]

# Read the routed database, with the partition's views at the top
if {$::env(LEVEL) eq "engine"} {
  read_libraries SS $::env(PARTITION_VIEWS)/${block_master}_SS.lib
} else {
  read_libraries SS
}
read_db $build/$stage.odb

# Extract the wires; the kit has one set of rules for every corner
if {!$sdc_only} {
  source $rc_file
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build/$stage.spef
}

# Write the mode's constraints as timed with the tree
set clock_tree_built 1
read_constraints $flow_root/$mode_sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $sdc_out
if {$sdc_only} {
  puts "hand-off: $sdc_out written ($mode mode)"
} else {
  puts "hand-off: $build/$stage.spef and $stage.sdc written"
}
