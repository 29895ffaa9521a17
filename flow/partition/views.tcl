# Partition views for the top

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source $flow_root/flow/lib/flow.tcl
source $flow_root/flow/partition/settings.tcl
set build $::env(BUILD)
set corner $::env(CORNER)

# Time one corner alone, from constraints without the driving cells, which
# would otherwise count into every arc of the model
read_libraries $corner
read_db $build/3_place.odb
read_constraints $build/views/func_views.sdc
source $rc_file
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $build/views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
