# Top setup

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source $flow_root/flow/lib/flow.tcl
source $flow_root/flow/lib/scan.tcl
source $flow_root/flow/engine/settings.tcl
set build $::env(BUILD)
set block_views $::env(PARTITION_VIEWS)
set block_lef $block_views/$block_master.lef
# The slow view is the one held to the partition's port budgets, so that the
# top uses no more of the cycle at the partition's pins than they give it;
# the other corners are the partition's own views.
proc block_view {corner} {
  global block_views block_master
  if {$corner eq "SS"} {
    return $block_views/${block_master}_SS_held.lib
  }
  return $block_views/${block_master}_$corner.lib
}
set block_lib [block_view SS]

# Read the synthesized netlist, or the database of the stage before
if {[info exists start_stage] && [info exists corners]} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [concat $lib_files($corner) $macro_libs [block_view $corner]] {
      read_liberty -corner $corner $file
    }
  }
  read_db $build/$start_stage.odb
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
} elseif {[info exists start_stage]} {
  read_libraries SS $block_lib
  read_db $build/$start_stage.odb
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
} else {
  read_views SS $block_lef $block_lib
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
