# Partition setup

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source $flow_root/flow/lib/flow.tcl
source $flow_root/flow/lib/scan.tcl
source $flow_root/flow/partition/settings.tcl
set build $::env(BUILD)

# Read the synthesized netlist, or the database of the stage before
if {[info exists start_stage]} {
  if {[info exists corners]} {
    read_corner_libraries $corners
  } else {
    read_libraries SS
  }
  read_db $build/$start_stage.odb
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
} else {
  read_views SS
  read_verilog $build/synth/$design.v
  link_design $design
}

read_constraints $flow_root/$func_sdc
source $rc_file
set_dont_use $dont_use_cells

# Settings of the router that stand with the tools
set hold_repair_options {}
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $flow_root/$::env(LAYOUT_HOOK)
}
