# Top clock tree

set start_stage 3_place
set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/clock.tcl
set block [ord::get_db_block]

# Estimate clock wires on M5, which has 19 ohm/um against the platform's 51
set_wire_rc -clock -layer $clock_wire_layer

# Find the spine's centre and the midline between the partition copies
set west_edge 0
set east_edge Inf
set south_edge 0
set north_edge Inf
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $block_master} continue
  set box [$inst getBBox]
  if {[$box xMax] < $die_centre} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
  if {[$box yMax] < [[$block getDieArea] yMax] / 2} {
    set south_edge [expr {max($south_edge, [$box yMax])}]
  } else {
    set north_edge [expr {min($north_edge, [$box yMin])}]
  }
}
set spine_centre [expr {($west_edge + $east_edge) / 2.0 / $units}]
set midline [expr {($south_edge + $north_edge) / 2.0 / $units}]

# Run clk from the south end up the spine's centre to the midline. The tree
# then branches from there to the spine's registers and to each partition's
# clock pin at its spine edge.
set trunk [build_clock_trunk clk $spine_centre $midline $clock_trunk_step $clock_trunk_buffer $clock_trunk_rule]

# Build both trees below their roots. The partitions' clock pins are sinks
# whose insertion delay, from their timing view, the tree balances against
# the spine's registers, and axi_clk waits for clk where they share paths.
# That insertion is the view's max_clock_tree_path, the latest of a copy's
# registers, so the copies come out early; they are balanced below.
set block_insertion [read_block_insertion $block_views $corners]
set held [hold_memories_off_tree $memory_masters]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -sink_clustering_max_diameter $clock_cluster_diameter -no_gate_clones
set memory_buffers [hang_memories_on_tree $held $memory_clock_buffer]
detailed_placement

# Time with the trees, from port budgets against their mean arrivals
set clock_tree_built 1
read_constraints $flow_root/$func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay each copy's clock pin until its registers' mean arrival meets the
# spine's at both corners, less the aim that extracted wires take up
balance_block_clocks $block_insertion $corners

# Clock the memories ahead of their registers
lead_memory_clocks $memory_buffers $memory_clock_lead $memory_clock_slack FF

# Delay axi_clk at its root until its registers see the edge with the core's.
# Most core registers sit behind the scheduler's gates, about 300 ps later
# than the small AXI tree, and each cycle of the AXI side meets the core.
set axi_root [[[$block findBTerm axi_clk] getNet] getName]
set delays 0
while {[mean_clock_arrival clk SS] - [mean_clock_arrival axi_clk SS] > $clock_balance_step} {
  if {$delays >= $max_clock_delays} {
    error "axi_clk still leads clk by [expr {[mean_clock_arrival clk SS] - [mean_clock_arrival axi_clk SS]}] ps after $delays buffers"
  }
  insert_buffer -buffer_cell $clock_delay_buffer -net $axi_root -buffer_name axi_clk_delay -net_name axi_clk_delayed
  detailed_placement
  estimate_parasitics -placement
  incr delays
}
foreach corner $corners {
  puts [format "clock tree: %d buffers delay axi_clk; at %s the mean arrivals are clk %.1f ps, axi_clk %.1f ps" \
    $delays $corner [mean_clock_arrival clk $corner] [mean_clock_arrival axi_clk $corner]]
}
report_corners $build 4_cts_tree $corners

# Repair setup, then hold with margin at both corners
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners $build 4_cts $corners
report_stage $build 4_cts
save_stage $build 4_cts
