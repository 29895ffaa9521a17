# Partition views for the top

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source $flow_root/flow/lib/flow.tcl
source $flow_root/flow/partition/settings.tcl
source $flow_root/flow/lib/slack.tcl
set build $::env(BUILD)
set corner $::env(CORNER)
set stage $::env(VIEW_STAGE)
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build/views/$stage"}]

# Time one corner alone. With several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
read_libraries $corner
read_db $build/$stage.odb
if {$stage eq "6_final"} {
  set clock_tree_built 1
  read_spef $::env(VIEW_SPEF)
}
read_constraints $views/func_views.sdc
source $rc_file

# Take the wires from the routed extraction, else from placement. Read them
# again after the constraints, since these set the output loads.
if {$stage eq "6_final"} {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# Refuse a loaded net without wires, since every arc through it would be short
if {$stage eq "6_final"} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set bare {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      error "views: $name is neither a pin nor a port"
    }
    set driver_name [get_full_name $driver]
    foreach net [get_nets -quiet -of_objects $driver] {
      foreach other [get_pins -quiet -of_objects $net] {
        if {[get_full_name $other] ne $driver_name} {
          lappend bare $name
          break
        }
      }
    }
  }
  if {[llength $bare]} {
    error "views: [llength [lsort -unique $bare]] loaded nets have no wires in $::env(VIEW_SPEF), such as [lindex $bare 0]"
  }
  puts "views: every loaded net has wires from $::env(VIEW_SPEF)"
}

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  # The worst setup slack behind every port under the budgets, from which
  # scripts/held_view.py writes the slow view that the top's flow reads
  write_port_slack $views/port_slack_SS.tsv [list func_views SS max [file normalize $build/$stage.odb]] max
}

# Write the mean clock arrival at the registers after the clock pin, by the
# slew there, for the top's clock stage: the view gives only the latest
# register, and flat timing and the port budgets count from the mean
set clock_pins {}
foreach pin [all_registers -edge_triggered -rise_clock clk -clock_pins] {
  if {![get_property [get_property $pin instance] is_macro]} {
    lappend clock_pins $pin
  }
}
set channel [open $views/clock_insertion_$corner.tsv w]
puts $channel "slew_ps\tmean_ps"
foreach slew {0 10 20 30 40 50 60} {
  set_input_transition $slew [get_ports clk]
  set sum 0.0
  foreach pin $clock_pins {
    set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  puts $channel [format "%d\t%.2f" $slew [expr {$sum / [llength $clock_pins]}]]
}
close $channel
puts "views: mean clock arrival of [llength $clock_pins] registers written to $views/clock_insertion_$corner.tsv"
