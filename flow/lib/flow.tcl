# Flow procedures shared by both levels

source [file join [file dirname [info script]] .. platform.tcl]

# Read the physical and timing views of one corner, with any hardened blocks
proc read_views {corner {block_lefs {}} {block_libs {}}} {
  global tech_lef cell_lefs macro_lefs lib_files macro_libs
  read_lef $tech_lef
  foreach file [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $file
  }
  read_libraries $corner $block_libs
}

proc read_libraries {corner {block_libs {}}} {
  global lib_files macro_libs
  foreach file [concat $lib_files($corner) $macro_libs $block_libs] {
    read_liberty $file
  }
}

# Read the timing views of several corners, one scene each
proc read_corner_libraries {corners} {
  global lib_files macro_libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [concat $lib_files($corner) $macro_libs] {
      read_liberty -corner $corner $file
    }
  }
}

# List a link's pins in the order of its buses, each bus's bits ascending
proc ordered_pins {prefix buses} {
  set block [ord::get_db_block]
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match ${prefix}* [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  set order {}
  foreach bus $buses {
    set bits {}
    foreach name $names {
      if {$name eq "$prefix$bus"} {
        lappend bits [list 0 $name]
      } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit] && $base eq "$prefix$bus"} {
        lappend bits [list $bit $name]
      }
    }
    if {![llength $bits]} {
      error "no pin is called $prefix$bus"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend order [lindex $bit 1]
    }
  }
  if {[llength $order] != [llength $names]} {
    error "the pin order names [llength $order] of the [llength $names] pins called $prefix*"
  }
  return $order
}

# Run a query once for each of its patterns, and stop at one that finds nothing
proc strict_query {query arguments} {
  set options {}
  set patterns {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-filter -of_objects}} {
      lappend options $word [lindex $arguments [incr index]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {"-quiet" ni $options && "-of_objects" ni $options} {
    foreach pattern $patterns {
      if {![llength [::flow_plain_$query {*}$options $pattern]]} {
        error "$query [concat $options [list $pattern]] matches nothing"
      }
    }
  }
  return [::flow_plain_$query {*}$arguments]
}

# Read an SDC file, and stop at any query in it that finds nothing
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flow_plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
      if {[uplevel 1 {namespace current}] ne "::"} {
        return [::flow_plain_QUERY {*}$args]
      }
      return [strict_query QUERY $args]
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_plain_$query ::$query
  }
  if {$failed} {
    error "$file: $message"
  }
}

# Stop where an endpoint or port is left untimed
proc check_constraints {} {
  if {![check_setup -verbose]} {
    error "the constraints leave ports or endpoints untimed (listed above)"
  }
  puts "constraints: every port and endpoint is timed"
}

# Stop at a macro that lies outside the core, off the grid, unfixed or on another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $corners x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is not fixed ([$inst getPlacementStatus])"
      incr faults
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    if {$grid > 0 && ($x0 % $grid || $y0 % $grid)} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        puts "macro $name overlaps $other"
        incr faults
      }
    }
    lappend boxes $name {*}$corners
  }
  if {$faults} {
    error "$faults macro placement faults"
  }
  puts "macros: [expr {[llength $boxes] / 5}] placed legally"
}

# Stop at a supply pin of any instance that no supply net reaches
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 20} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are not connected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "supplies: every supply pin is connected to the grid"
}

# Write a database and a DEF for the next stage
proc save_stage {folder name} {
  write_db $folder/$name.odb
  write_def $folder/$name.def
  puts "stage $name saved in $folder"
}

# Record cells, area and setup slack at the end of a stage
proc report_stage {folder name} {
  set block [ord::get_db_block]
  set cells 0
  set macros 0
  set area 0.0
  set slvt 0
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
      continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set report [open $folder/$name.rpt w]
  puts $report "stage $name"
  puts $report "cells $cells"
  puts $report "macros $macros"
  puts $report [format "cell_area_um2 %.1f" $area]
  puts $report [format "slvt_share %.3f" [expr {$cells ? double($slvt) / $cells : 0}]]
  puts $report [format "setup_wns_ps %.1f" [worst_slack -max]]
  puts $report [format "setup_tns_ps %.1f" [total_negative_slack -max]]
  close $report
  report_checks -path_delay max -group_path_count 5 > $folder/$name.paths.rpt
  set report [open $folder/$name.rpt]
  puts [string trim [read $report]]
  close $report
}

# Record setup and hold slack of each corner, with the clock skew and latency
proc report_corners {folder name corners} {
  set report [open $folder/$name.corners.rpt w]
  foreach corner $corners {
    puts $report [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  close $report
  foreach corner $corners {
    report_clock_latency -corner $corner >> $folder/$name.corners.rpt
    report_clock_skew -setup -corner $corner >> $folder/$name.corners.rpt
    report_clock_skew -hold -corner $corner >> $folder/$name.corners.rpt
  }
  report_checks -path_delay min -group_path_count 5 > $folder/$name.hold_paths.rpt
  set report [open $folder/$name.corners.rpt]
  puts [string trim [read $report]]
  close $report
}
