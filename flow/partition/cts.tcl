# Partition clock tree

set start_stage 3_place
set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/clock.tcl
set block [ord::get_db_block]

# Buffer the ports, which placement leaves bare, so that none meets logic
buffer_ports
detailed_placement

# Estimate clock wires on M5, which has 19 ohm/um against the platform's 51
set_wire_rc -clock -layer $clock_wire_layer

# Build the tree without the memories, then hang each on it
set held [hold_memories_off_tree $memory_masters]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -no_gate_clones
set memory_buffers [hang_memories_on_tree $held $memory_clock_buffer]
detailed_placement

# Count the registers ahead of the root gate and behind it
set ahead 0
set behind 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set gates {}
  while {1} {
    lassign [signal_source $net] kind source
    if {$kind ne "pin"} break
    lappend gates [[$source getInst] getName]
    set net [[[$source getInst] findITerm CLK] getNet]
  }
  if {$kind ne "port" || $source ne "clk"} {
    error "[$inst getName] is not clocked from the clk pin"
  }
  if {$root_gate in $gates} {
    incr behind
  } else {
    incr ahead
  }
}
puts "clock tree: $ahead registers on the ungated branch, $behind behind the root gate"

# Time with the tree, from port budgets against its mean arrival
set clock_tree_built 1
read_constraints $flow_root/$func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock the memories ahead of their registers
lead_memory_clocks $memory_buffers $memory_clock_lead $memory_clock_slack FF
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
