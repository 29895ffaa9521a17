# Partition views for the top

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source $flow_root/flow/lib/flow.tcl
source $flow_root/flow/partition/settings.tcl
set build $::env(BUILD)
set corner $::env(CORNER)
set stage $::env(VIEW_STAGE)
set views $build/views/$stage

# Time one corner alone. With several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
read_libraries $corner
read_db $build/$stage.odb
if {$stage eq "6_final"} {
  set clock_tree_built 1
}
read_constraints $views/func_views.sdc
source $rc_file

# Take the wires from extraction once routed, else from placement
if {$stage eq "6_final"} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $extraction_rules
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
