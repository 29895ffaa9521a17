# Timing and abstract views of a routed level for the hand-off

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source $flow_root/flow/lib/flow.tcl
source $flow_root/flow/lib/handoff_wires.tcl
source $flow_root/flow/$::env(LEVEL)/settings.tcl
set corner $::env(CORNER)
set folder $::env(HANDOFF)
set spef $folder/$design.spef

# Time one corner alone, the partitions by their views of the same corner.
# With several corners loaded, the fast view takes the slow clock-to-output.
if {[info exists block_master]} {
  read_libraries $corner $folder/${block_master}_$corner.lib
} else {
  read_libraries $corner
}
read_db $folder/$design.odb

# Read the wires before the constraints, which place the port budgets at the
# mean clock arrival, and again after them, since they set the output loads
set clock_tree_built 1
read_spef $spef
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# Refuse a loaded net without wires, since every arc through it would be short
set bare [loaded_bare_drivers]
if {[llength $bare]} {
  error "views: [llength $bare] loaded nets have no wires in $spef, such as [lindex $bare 0]"
}
puts "views: every loaded net has wires from $spef"

# Write the model, and the abstract once
write_timing_model -library_name ${design}_$corner $folder/${design}_$corner.lib
puts "views: $folder/${design}_$corner.lib written"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
  puts "views: $folder/$design.lef written"
}
