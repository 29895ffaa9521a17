# Worst slack behind every port of the routed partition, one corner a session
#
# Writes PORT_SLACK: a line for each port with its direction and the worst
# slack of the paths from an input or to an output, max at SS and min at FF,
# under the partition's own SDC of MODE. scripts/budget_windows.py reads it
# with flat timing to show how far each budget can move.

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source $flow_root/flow/lib/flow.tcl
source $flow_root/flow/partition/settings.tcl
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
set out [open $out_file.tmp w]
puts $out [join [list run $mode $corner $side [file normalize $build/6_final.odb]] \t]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $side]
  } elseif {$direction eq "output"} {
    set paths [find_timing_paths -to $port -path_delay $side]
  } else {
    continue
  }
  set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  puts $out [join [list port $name $direction $slack] \t]
}
puts $out end
close $out
file rename -force $out_file.tmp $out_file
puts "port slack: $out_file written"
