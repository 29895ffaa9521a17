# Flat timing across both levels

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source $flow_root/flow/lib/flow.tcl
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_clocks $::env(TOP_CLOCKS)
set top_wires $::env(TOP_WIRES)
set report_base $::env(REPORT)
set block_master buffer_partition

# Stop at once on an input that is missing or empty
set inputs [list top_netlist $::env(TOP_NETLIST) top_spef $::env(TOP_SPEF) \
  partition_netlist $::env(PARTITION_NETLIST) partition_spef $::env(PARTITION_SPEF)]
set extra_sdc [expr {[info exists ::env(EXTRA_SDC)] ? $::env(EXTRA_SDC) : ""}]
if {$extra_sdc ne ""} {
  lappend inputs extra_sdc $extra_sdc
}
foreach {role file} $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    error "$role $file is missing or empty"
  }
}
if {$top_clocks ni {propagated ideal}} {
  error "TOP_CLOCKS must be propagated or ideal, not $top_clocks"
}
if {$top_wires ni {extracted estimated}} {
  error "TOP_WIRES must be extracted or estimated, not $top_wires"
}

set figures [open $report_base.tsv w]
puts $figures [join [list run $mode $corner $::env(TOP_STAGE) $top_wires $top_clocks] \t]
foreach {role file} $inputs {
  puts $figures [join [list input $role [file normalize $file] [file size $file] [file mtime $file]] \t]
}

# Read one corner, then both netlists with the hierarchy kept
puts "flat: $mode mode at $corner, top wires $top_wires, top clocks $top_clocks"
read_views $corner
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier torus_engine

# Find the copies, whose modules the link names after them
set copies {}
foreach cell [get_cells *] {
  if {![get_property $cell is_hierarchical]} continue
  set module [get_property $cell ref_name]
  if {$module eq $block_master || [string match ${block_master}_* $module]} {
    lappend copies [get_full_name $cell]
  }
}
set copies [lsort $copies]
if {[llength $copies] != 4} {
  error "expected four copies of $block_master, found [llength $copies]: $copies"
}
puts "flat: partition copies $copies"

# Read the wires of the top, then of each copy
proc read_wires {copies} {
  read_spef $::env(TOP_SPEF)
  foreach copy $copies {
    read_spef -path $copy $::env(PARTITION_SPEF)
  }
}
read_wires $copies

# Read the mode's constraints. With a built tree they place the port budgets
# at the mean clock arrival, which needs the wires already read.
if {$top_clocks eq "propagated"} {
  set clock_tree_built 1
}
read_constraints $flow_root/flow/constraints/engine_$mode.sdc
if {$extra_sdc ne ""} {
  puts "flat: extra constraints $extra_sdc"
  read_constraints $extra_sdc
}
if {$top_clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Read the wires again, since the output loads were set after them
read_wires $copies

# Check the constraints. The hierarchical link makes an input port that no
# leaf cell reads (an address or data bit that the register map ignores) an
# untimed endpoint, so such ports are listed apart and every other endpoint
# counts as a fault.
with_output_to_variable constraint_text {
  set constraints_clean [check_setup -verbose -no_input_delay -no_output_delay -multiple_clock \
    -no_clock -loops -generated_clocks -clock_gating]
}
with_output_to_variable endpoint_text {set endpoints_clean [check_setup -verbose -unconstrained_endpoints]}
set unread_inputs {}
set endpoint_faults {}
foreach line [split $endpoint_text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} continue
  set port [get_ports -quiet $name]
  set readers {}
  if {$port ne ""} {
    set readers [lsearch -all -inline -not [lmap cell [get_fanout -from $port -only_cells] {get_full_name $cell}] {}]
  }
  if {$port ne "" && [get_property $port direction] eq "input" && ![llength $readers]} {
    lappend unread_inputs $name
  } else {
    lappend endpoint_faults $line
  }
}
if {!$endpoints_clean && ![llength $unread_inputs] && ![llength $endpoint_faults]} {
  lappend endpoint_faults "the endpoint check failed and named no endpoint"
}
if {[llength $endpoint_faults]} {
  set constraints_clean 0
  append constraint_text "\nUnconstrained endpoints:\n[join $endpoint_faults \n]"
}
set constraint_lines [llength [lsearch -all -inline -not [split [string trim $constraint_text] \n] {}]]
puts $figures [join [list constraints $constraints_clean $constraint_lines] \t]
puts $figures [join [list unread_inputs [llength $unread_inputs] {*}$unread_inputs] \t]

# Take the pin names from the annotation report
proc driver_pins {text} {
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match Found* $line]} continue
    lappend pins $line
  }
  return $pins
}

# Count the other pins on the driver's net, hierarchical ones included. The
# timing graph is no help here, because it stops at tie cells.
proc wire_loads {pin} {
  set loads 0
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_full_name $other] ne [get_full_name $pin]} {
        incr loads
      }
    }
  }
  return $loads
}

# Sort the drivers without parasitics into loaded, constant and unloaded
with_output_to_variable annotation_text {report_parasitic_annotation -report_unannotated}
set tie_masters [dict keys $tie_cells]
set unannotated {loaded {} constant {} unloaded {}}
foreach name [driver_pins $annotation_text] {
  set pin [get_pins -quiet $name]
  set master port
  if {$pin ne ""} {
    set master [get_property [get_property $pin instance] ref_name]
  } else {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "report_parasitic_annotation names $name, which is neither a pin nor a port"
  }
  if {![wire_loads $pin]} {
    dict lappend unannotated unloaded $name
  } elseif {$master in $tie_masters} {
    dict lappend unannotated constant $name
  } else {
    dict lappend unannotated loaded $name
  }
}
puts $figures [join [list unannotated [llength [dict get $unannotated loaded]] \
  [llength [dict get $unannotated constant]] [llength [dict get $unannotated unloaded]]] \t]
puts "flat: drivers without parasitics, loaded [llength [dict get $unannotated loaded]],\
  constant [llength [dict get $unannotated constant]], unloaded [llength [dict get $unannotated unloaded]]"

# Record slack, total negative slack and failing endpoints
foreach {check side} {setup max hold min} {
  puts $figures [join [list $check [worst_slack -$side] [total_negative_slack -$side] [sta::endpoint_violation_count $side]] \t]
}

# Worst slack through each bus on the partitions' spine and outer edges
set buses {
  bcast      {bcast_*}
  write      {write_*}
  read       {read_*}
  sum        {sum_*}
  notice_in  {notice_accept notice_refuse}
  notice_out {notice_valid notice_lane* notice_counter* notice_output*}
  return     {return_*}
  free       {free_valid free_slot*}
  freed      {freed_*}
  done       {lane_done* overrun}
  ft_rx      {ft_rx_*}
  ft_tx      {ft_tx_*}
  link_rx    {link_rx_*}
  link_tx    {link_tx_*}
  control    {core_reset clock_enable}
  scan       {scan_*}
}

# Collect the bus's pins on every copy, and stop at a pattern that finds none
proc bus_pins {copies patterns} {
  set pins {}
  foreach copy $copies {
    foreach pattern $patterns {
      set found [get_pins -quiet $copy/$pattern]
      if {![llength $found]} {
        error "bus pattern $copy/$pattern matches no pin"
      }
      lappend pins {*}$found
    }
  }
  return $pins
}

# Name the copy that holds a pin, or top
proc pin_copy {name copies} {
  foreach copy $copies {
    if {[string match $copy/* $name]} {
      return $copy
    }
  }
  return top
}

# Give the worst path through the pins, as slack, copy, start and end
proc worst_through {pins side copies} {
  set worst {}
  foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set start [get_full_name [get_property $end startpoint]]
      set finish [get_full_name [get_property $end endpoint]]
      set copy [pin_copy $finish $copies]
      if {$copy eq "top"} {
        set copy [pin_copy $start $copies]
      }
      set worst [list $slack $copy $start $finish]
    }
  }
  if {$worst eq ""} {
    return [list none - - -]
  }
  return $worst
}

# Time each bus through the pins of all four copies
set bus_table {}
foreach {bus patterns} $buses {
  set pins [bus_pins $copies $patterns]
  set directions {input 0 output 0}
  foreach pin $pins {
    dict incr directions [get_property $pin direction]
  }
  set inputs_per_copy [expr {[dict get $directions input] / [llength $copies]}]
  set outputs_per_copy [expr {[dict get $directions output] / [llength $copies]}]
  set setup [worst_through $pins max $copies]
  set hold [worst_through $pins min $copies]
  puts $figures [join [concat bus $bus $inputs_per_copy $outputs_per_copy $setup $hold] \t]
  dict set bus_table $bus $pins
  puts [format "flat: bus %-10s setup %s hold %s" $bus [lindex $setup 0] [lindex $hold 0]]
}

# Clock arrival at every register, midway between early and late, as the
# port budgets take it. Memories are left out, as the sign-off leaves them.
proc register_arrivals {clock} {
  global macro_names register_clock_pins
  set arrivals {}
  foreach pin [all_registers -edge_triggered -rise_clock $clock -clock_pins] {
    set instance [get_property $pin instance]
    if {[get_property $instance ref_name] in $macro_names} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set name [get_full_name $pin]
    dict set arrivals $name [expr {($early + $late) / 2.0}]
    dict set register_clock_pins [get_full_name $instance] $name
  }
  return $arrivals
}

# Average a list
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Add the partition pins on the nets that the pins reach, since the walk
# from a top net stops at a partition's pin
proc with_boundary_pins {pins} {
  set found $pins
  foreach pin [concat [get_fanout -from $pins] [get_fanin -to $pins]] {
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other is_hierarchical]} {
          lappend found $other
        }
      }
    }
  }
  return $found
}

# Registers that launch into or capture from the given pins
proc pin_registers {pins arrivals} {
  global register_clock_pins
  set found {}
  set pins [with_boundary_pins $pins]
  foreach pin [get_fanin -to $pins -startpoints_only] {
    set name [get_full_name $pin]
    if {[dict exists $arrivals $name]} {
      dict set found $name 1
    }
  }
  foreach pin [get_fanout -from $pins -endpoints_only] {
    if {[get_property $pin is_port]} continue
    set instance [get_full_name [get_property $pin instance]]
    if {[dict exists $register_clock_pins $instance]} {
      set clock_pin [dict get $register_clock_pins $instance]
      if {[dict exists $arrivals $clock_pin]} {
        dict set found $clock_pin 1
      }
    }
  }
  return [dict keys $found]
}

# Record the worst offset from the clock's mean among the given registers
proc record_offsets {figures kind group registers arrivals clock mean limit} {
  set worst_name -
  set worst_offset 0.0
  foreach name $registers {
    set offset [expr {[dict get $arrivals $name] - $mean}]
    if {abs($offset) > abs($worst_offset) || $worst_name eq "-"} {
      set worst_offset $offset
      set worst_name $name
    }
  }
  puts $figures [join [list $kind $group $clock [llength $registers] $worst_offset $worst_name $limit] \t]
}

if {$top_clocks eq "ideal"} {
  puts $figures [join [list skew none "clocks are ideal at the top"] \t]
} else {
  # Mean arrival of each clock over both levels, and by level
  set register_clock_pins {}
  set limits {}
  foreach clock {clk axi_clk} {
    set clock_arrivals [register_arrivals $clock]
    if {![dict size $clock_arrivals]} {
      error "no register is clocked by $clock"
    }
    dict set means $clock [mean [dict values $clock_arrivals]]

    # Record the arrival at the top's driver of each copy's clock pin and at
    # the first cell inside, which a long wire can part
    if {$clock eq "clk"} {
      foreach copy $copies {
        set pin [get_pins $copy/clk]
        set places [list "$copy/clk driver" [lindex [get_fanin -to $pin -pin_levels 1] end] \
          "$copy/clk first cell" [lindex [get_fanout -from $pin -pin_levels 1] end]]
        foreach {place point} $places {
          set time [expr {([get_property $point arrival_min_rise] + [get_property $point arrival_max_rise]) / 2.0}]
          puts $figures [join [list arrival $clock $place 1 $time $time $time] \t]
        }
      }
    }

    # Hold port registers to 5% of the period or 30 ps, whichever is larger
    set period [get_property [get_clocks $clock] period]
    dict set limits $clock [expr {max(0.05 * $period, 30.0)}]

    # Record the mean, least and most arrival of each level
    foreach level [concat all top $copies] {
      set values {}
      dict for {name time} $clock_arrivals {
        if {$level eq "all" || [pin_copy $name $copies] eq $level} {
          lappend values $time
        }
      }
      if {[llength $values]} {
        puts $figures [join [list arrival $clock $level [llength $values] [mean $values] \
          [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]] \t]
      }
    }
    dict set clock_registers $clock $clock_arrivals
  }

  # Port registers of the top, by link and interface
  set port_groups {xp {xp_*} xm {xm_*} yp {yp_*} ym {ym_*} zp {zp_*} zm {zm_*} axi {axi_*} scan {scan_*}}
  set skipped_ports {axi_clk axi_rst_n}
  foreach {group patterns} $port_groups {
    set ports {}
    foreach port [get_ports $patterns] {
      if {[get_full_name $port] ni $skipped_ports} {
        lappend ports $port
      }
    }
    foreach clock {clk axi_clk} {
      set registers [pin_registers $ports [dict get $clock_registers $clock]]
      if {[llength $registers]} {
        record_offsets $figures portskew $group $registers [dict get $clock_registers $clock] $clock \
          [dict get $means $clock] [dict get $limits $clock]
      }
    }
  }

  # Registers at both ends of each bus
  dict for {bus pins} $bus_table {
    set registers [pin_registers $pins [dict get $clock_registers clk]]
    if {[llength $registers]} {
      record_offsets $figures busskew $bus $registers [dict get $clock_registers clk] clk \
        [dict get $means clk] [dict get $limits clk]
    }
  }
}

# Worst paths between clk and axi_clk, register to register, each way
foreach {launch capture} {clk axi_clk axi_clk clk} {
  set starts [all_registers -clock $launch -clock_pins]
  set ends [all_registers -clock $capture -data_pins]
  foreach {check side} {setup max hold min} {
    set worst [lindex [find_timing_paths -from $starts -to $ends -path_delay $side -group_path_count 1] 0]
    if {$worst eq ""} {
      puts $figures [join [list crossing $launch $capture $check none - -] \t]
      continue
    }
    puts $figures [join [list crossing $launch $capture $check [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]] \t]
    puts [format "flat: %s to %s %s %.1f ps" $launch $capture $check [get_property $worst slack]]
  }
}
close $figures

# Port figures of each copy, for the partition's budgets
set ports [open $report_base.ports.tsv w]
puts $ports [join [list run $mode $corner $::env(TOP_STAGE) $top_wires $top_clocks] \t]
foreach {role file} $inputs {
  puts $ports [join [list input $role [file normalize $file] [file size $file] [file mtime $file]] \t]
}
puts $ports [join [list clock clk [get_property [get_clocks clk] period]] \t]

# Tell a timer's infinity from a time
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# Latest and earliest time over both edges, or - where neither edge has one
proc edge_extremes {pin late_properties early_properties} {
  set late -
  set early -
  foreach property $late_properties {
    set value [get_property $pin $property]
    if {[finite $value] && ($late eq "-" || $value > $late)} {
      set late $value
    }
  }
  foreach property $early_properties {
    set value [get_property $pin $property]
    if {[finite $value] && ($early eq "-" || $value < $early)} {
      set early $value
    }
  }
  return [list $late $early]
}

# Leaf drivers and loads of the net through a partition pin
proc net_ends {pin} {
  set drivers {}
  set loads {}
  foreach other [concat [get_fanin -to $pin -pin_levels 1] [get_fanout -from $pin -pin_levels 1]] {
    if {[get_property $other is_hierarchical]} continue
    set direction [get_property $other direction]
    if {[get_property $other is_port]} {
      set direction [expr {$direction eq "input" ? "output" : "input"}]
    }
    if {$direction eq "output"} {
      lappend drivers $other
    } elseif {$direction eq "input"} {
      lappend loads $other
    }
  }
  return [list [lsort -unique $drivers] [lsort -unique $loads]]
}

# Stop where a partition pin's arrival does not lie between its driver's and
# its loads'. The timer gives a hierarchical pin the arrival at its node on
# the two levels' joined wires, and a value outside would mean it did not.
proc check_on_wire {pin drivers loads} {
  foreach side {max min} {
    foreach edge {rise fall} {
      set at [get_property $pin arrival_${side}_$edge]
      if {![finite $at]} continue
      set before [lmap driver $drivers {get_property $driver arrival_${side}_$edge}]
      set after [lmap load $loads {get_property $load arrival_${side}_$edge}]
      set before [lsearch -all -inline -not [lmap value $before {expr {[finite $value] ? $value : ""}}] {}]
      set after [lsearch -all -inline -not [lmap value $after {expr {[finite $value] ? $value : ""}}] {}]
      if {![llength $before] || ![llength $after] || $at < [tcl::mathfunc::min {*}$before] - 0.01 \
          || $at > [tcl::mathfunc::max {*}$after] + 0.01} {
        error "[get_full_name $pin] arrives at $at ps ($side, $edge), outside its drivers ($before) and loads ($after)"
      }
    }
  }
}

# Name a driver's constant value, or X
proc driver_value {drivers} {
  set values [lsort -unique [lmap driver $drivers {sta::pin_sim_logic_value $driver}]]
  expr {[llength $values] == 1 && $values in {0 1} ? $values : "X"}
}

if {$top_clocks eq "ideal"} {
  puts $ports [join [list reference none "clocks are ideal at the top"] \t]
} else {
  # Count from the mean clock arrival at each copy's registers, the reference
  # of the partition's own budgets
  set copy_means {}
  foreach copy $copies {
    set values {}
    dict for {name time} [dict get $clock_registers clk] {
      if {[pin_copy $name $copies] eq $copy} {
        lappend values $time
      }
    }
    dict set copy_means $copy [mean $values]
    puts $ports [join [list reference $copy clk [llength $values] [format %.3f [mean $values]]] \t]
  }

  # Give every pin but the clock exactly one group. partition_id is no bus,
  # but it takes a spine-edge budget too.
  set port_groups [concat $buses {id {partition_id*}}]
  foreach copy $copies {
    set pin_group {}
    foreach {group patterns} $port_groups {
      foreach pin [bus_pins [list $copy] $patterns] {
        set name [get_full_name $pin]
        if {[dict exists $pin_group $name]} {
          error "$name is in both groups [dict get $pin_group $name] and $group"
        }
        dict set pin_group $name $group
      }
    }
    foreach pin [get_pins $copy/*] {
      set name [get_full_name $pin]
      if {$name ne "$copy/clk" && ![dict exists $pin_group $name]} {
        error "$name is in no pin group"
      }
    }

    # Inputs give their arrival, outputs the time that the top requires
    set mean [dict get $copy_means $copy]
    set group_figures {}
    dict for {name group} $pin_group {
      set pin [get_pins $name]
      set direction [get_property $pin direction]
      lassign [net_ends $pin] drivers loads
      check_on_wire $pin $drivers $loads
      lassign [edge_extremes $pin {arrival_max_rise arrival_max_fall} {arrival_min_rise arrival_min_fall}] late early
      set state timed
      if {$late eq "-"} {
        set state [expr {[driver_value $drivers] eq "X" ? "no_arrival" : "constant"}]
      }
      if {$direction eq "output" && $state eq "timed"} {
        set late -
        set early -
        foreach edge {rise fall} {
          set arrival [get_property $pin arrival_max_$edge]
          set slack [get_property $pin slack_max_$edge]
          if {[finite $arrival] && [finite $slack] && ($late eq "-" || $arrival + $slack < $late)} {
            set late [expr {$arrival + $slack}]
          }
          set arrival [get_property $pin arrival_min_$edge]
          set slack [get_property $pin slack_min_$edge]
          if {[finite $arrival] && [finite $slack] && ($early eq "-" || $arrival - $slack > $early)} {
            set early [expr {$arrival - $slack}]
          }
        }
        if {$late eq "-" && $early eq "-"} {
          set state no_capture
        }
      }
      set figures [lmap time [list $late $early] {expr {$time eq "-" ? "-" : [format %.3f [expr {$time - $mean}]]}}]
      puts $ports [join [concat [list pin $copy [string range $name [string length $copy/] end] $direction $group $state] $figures] \t]

      # Keep the worst of each group, the way the budget binds
      set key [list $group $direction]
      dict update group_figures $key entry {
        if {![info exists entry]} {
          set entry [dict create pins 0 timed 0 constant 0 late - late_pin - early - early_pin -]
        }
        dict incr entry pins
        if {$state eq "constant"} {
          dict incr entry constant
        } elseif {$state eq "timed"} {
          dict incr entry timed
        }
        set short [string range $name [string length $copy/] end]
        lassign $figures late early
        set later [expr {$direction eq "input" ? ">" : "<"}]
        if {$late ne "-" && ([dict get $entry late] eq "-" || [expr "$late $later [dict get $entry late]"])} {
          dict set entry late $late
          dict set entry late_pin $short
        }
        set earlier [expr {$direction eq "input" ? "<" : ">"}]
        if {$early ne "-" && ([dict get $entry early] eq "-" || [expr "$early $earlier [dict get $entry early]"])} {
          dict set entry early $early
          dict set entry early_pin $short
        }
      }
    }
    dict for {key entry} $group_figures {
      puts $ports [join [concat group $copy $key [lmap field {pins timed constant late late_pin early early_pin} {
        dict get $entry $field
      }]] \t]
    }
  }
}
close $ports

# Write the readable report
set report [open $report_base.rpt w]
puts $report "Flat timing, $mode mode, $corner corner, top at $::env(TOP_STAGE) with $top_wires wires and $top_clocks clocks"
puts $report "Top: $::env(TOP_NETLIST), $::env(TOP_SPEF)"
puts $report "Partition: $::env(PARTITION_NETLIST), $::env(PARTITION_SPEF), read for $copies"
if {$extra_sdc ne ""} {
  puts $report "Extra constraints: $extra_sdc"
}
puts $report ""
puts $report "Constraint check:"
puts $report [expr {$constraints_clean ? "clean" : [string trim $constraint_text]}]
puts $report ""
puts $report "Input ports that no cell reads: [llength $unread_inputs]"
foreach name $unread_inputs {
  puts $report "  $name"
}
puts $report ""
puts $report "Drivers without parasitics (loaded nets must have them):"
foreach kind {loaded constant unloaded} {
  set names [dict get $unannotated $kind]
  puts $report "  $kind: [llength $names]"
  foreach name [lrange $names 0 49] {
    puts $report "    $name"
  }
}
close $report
report_checks -path_delay max -group_path_count 20 -format end >> $report_base.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $report_base.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report_base.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report_base.rpt
if {$top_clocks eq "propagated"} {
  report_clock_latency >> $report_base.rpt
  report_clock_skew -setup >> $report_base.rpt
  report_clock_skew -hold >> $report_base.rpt
}
puts "flat: $report_base.rpt, $report_base.tsv and $report_base.ports.tsv written"
