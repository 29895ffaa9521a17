# Top wires from placement

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source $flow_root/flow/lib/flow.tcl

# Read the placed top, the partitions by their slow view
read_libraries SS $::env(PARTITION_LIB)
read_db $::env(TOP_DB)

# Read the constraints, so that clock nets are known as such
if {$::env(TOP_CLOCKS) eq "propagated"} {
  set clock_tree_built 1
}
read_constraints $flow_root/flow/constraints/engine_func.sdc
if {$::env(TOP_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Drop the mode's case analysis, because the estimate leaves out the nets
# that it holds constant (the scan enable and scan mode trees)
unset_case_analysis [get_ports {scan_en scan_mode}]

# Estimate every wire from where the cells stand, and write the netlist
# beside them from the same database
source $rc_file
estimate_parasitics -placement -spef_file $::env(TOP_SPEF)
write_verilog $::env(TOP_NETLIST)
puts "top estimate: $::env(TOP_NETLIST) and $::env(TOP_SPEF) written"
