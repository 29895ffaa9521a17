# Worst slack behind every port of the routed partition, one corner a session
#
# Writes PORT_SLACK: a line for each port with its direction and the worst
# slack of the paths from an input or to an output, max at SS and min at FF,
# under the partition's own SDC of MODE. scripts/budget_windows.py reads it
# with flat timing to show how far each budget can move.

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source $flow_root/flow/lib/flow.tcl
source $flow_root/flow/partition/settings.tcl
source $flow_root/flow/lib/slack.tcl
set build $::env(PARTITION_BUILD)
set corner $::env(CORNER)
set mode $::env(MODE)
set out_file $::env(PORT_SLACK)

read_libraries $corner
read_db $build/6_final.odb
set clock_tree_built 1
read_spef $build/6_final.spef
read_constraints $flow_root/flow/constraints/partition_$mode.sdc
source $rc_file
set_propagated_clock [all_clocks]
# Again after the constraints, which set the output loads
read_spef $build/6_final.spef

set side [expr {$corner eq "SS" ? "max" : "min"}]
write_port_slack $out_file [list $mode $corner $side [file normalize $build/6_final.odb]] $side
puts "port slack: $out_file written"
