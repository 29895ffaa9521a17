# Clock tree procedures shared by both levels

# Take the memories off their clock nets, and return each with its pins and
# the registers that share its clock. The tree builder would put them on a
# macro tree of their own, clocked well ahead of the registers that feed
# them, and hold repair would pay for it at every memory input.
proc hold_memories_off_tree {memory_masters clock_pins} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $memory_masters} continue
    set pins {}
    set registers {}
    foreach pin $clock_pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      foreach sink [[$iterm getNet] getITerms] {
        if {[regexp {^(SDFH|DFF)} [[[$sink getInst] getMaster] getName]]} {
          lappend registers [$sink getInst]
        }
      }
      lappend pins $iterm
      $iterm disconnect
    }
    if {[llength $pins]} {
      lappend held $inst $pins [lsort -unique $registers]
    }
  }
  puts "clock tree: [expr {[llength $held] / 3}] memories held off the tree"
  return $held
}

# Give each memory a leaf buffer of its own, fed like the leaf of the nearest
# register of its clock. A memory clock pin loads as much as 50 registers, so
# on a register leaf it slows the edge at every register there.
proc hang_memories_on_tree {held} {
  set block [ord::get_db_block]
  foreach {inst pins registers} $held {
    lassign [[lindex $pins 0] getAvgXY] found x y
    set nearest ""
    foreach register $registers {
      lassign [$register getLocation] register_x register_y
      set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $register
        set best $distance
      }
    }
    if {$nearest eq ""} {
      error "no register shares the clock of [$inst getName]"
    }
    foreach iterm [[[$nearest findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf_buffer [$iterm getInst]
      }
    }
    set name [string map {\\ "" [ _ ] _ . _} [$inst getName]]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_$name]
    set leaf [odb::dbNet_create $block clknet_$name]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $leaf
    foreach iterm $pins {
      $iterm connect $leaf
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts "clock tree: [$inst getName] gets [$buffer getName], fed beside [$leaf_buffer getName]"
  }
  global_connect
}

# Run a clock from its port up a line of buffers to a point, one buffer every
# step microns, and hand the port's loads to the last buffer. The buffers
# and the trunk's nets keep a wide rule and are not touched by later steps,
# so the tree builder starts its own tree at the end of the trunk. A net
# must not share its buffer's name, or a SPEF reader takes the net's nodes
# for the buffer's pins and drops the wire.
proc build_clock_trunk {port x_end y_end step cell rule} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set x_start [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y_start [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set driver [$bterm getNet]
  set loads [$driver getITerms]
  if {![llength $loads]} {
    error "clock trunk: $port has no loads"
  }

  # Space the buffers evenly between the port and the end
  set count [expr {max(1, int(ceil(abs($y_end - $y_start) / $step)))}]
  create_ndr -name $rule -spacing *2 -width *2
  assign_ndr -ndr $rule -net [$driver getName]
  set buffers {}
  for {set index 0} {$index < $count} {incr index} {
    set y [expr {$y_start + ($index + 1) * ($y_end - $y_start) / $count}]
    set buffer [odb::dbInst_create $block $master ${port}_trunk_buffer_$index]
    set net [odb::dbNet_create $block ${port}_trunk_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driver
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x_end * $units)}] [expr {round($y * $units)}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    set driver $net
    puts [format "clock trunk: %s at %.1f, %.1f um" [$buffer getName] $x_end $y]
  }

  # Move the loads to the trunk's end
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driver
  }
  global_connect
  detailed_placement
  foreach buffer $buffers {
    assign_ndr -ndr $rule -net [[[$buffer findITerm Y] getNet] getName]
    set_dont_touch [get_cells [$buffer getName]]
  }
  puts "clock trunk: $port reaches [llength $loads] loads through $count buffers"
  return $buffers
}
