# Clock tree procedures shared by both levels

# Take the memories off their clock nets, and return each with its clock
# pins and the registers that share its clock. Left on the nets, they are
# balanced with their registers, within 3 ps at FF on P13's placement, and
# not ahead of them, and their heavy clock pins made the partition's tree
# 8 ps later at FF.
proc hold_memories_off_tree {memory_masters} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $memory_masters} continue
    set pins {}
    set registers {}
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == true"] {
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      if {[$iterm getNet] eq "NULL"} continue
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

# Give each memory a clock buffer of its own, fed like the leaf of the
# nearest register of its clock. A memory clock pin loads as much as 50
# registers, so on a register leaf it slows the edge at every register there.
proc hang_memories_on_tree {held master} {
  set block [ord::get_db_block]
  set buffers {}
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
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
    set leaf [odb::dbNet_create $block clknet_$name]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $leaf
    foreach iterm $pins {
      $iterm connect $leaf
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend buffers $inst $buffer [lindex $pins 0] $registers
    puts "clock tree: [$inst getName] gets [$buffer getName], fed beside [$leaf_buffer getName]"
  }
  global_connect
  return $buffers
}

# Late rising arrival of clk at a pin at one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  foreach line [split $text \n] {
    if {[regexp {^\(clk \^\) r \S+:(\S+)} [string trim $line] -> late] && [string is double -strict $late]} {
      return $late
    }
  }
  error "clk reaches [get_full_name $pin] with no rising arrival at $corner"
}

# Mean clock arrival at up to 200 of a memory's registers, evenly drawn
proc register_mean {registers corner} {
  set step [expr {max(1, [llength $registers] / 200)}]
  set arrivals {}
  for {set index 0} {$index < [llength $registers]} {incr index $step} {
    lappend arrivals [clock_arrival [get_pins [[lindex $registers $index] getName]/CLK] $corner]
  }
  expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}
}

# Move each memory's clock buffer up the tree, a level at a time, until the
# memory leads the mean of its registers, as they stood before, by the given
# time at the given corner. The tree's buffers pass it up, a gate or the
# root stops it. At each level the buffer stands beside the memory or beside
# the net's driver, whichever clocks the memory earlier without putting its
# registers more than the given slack later: a long wire on the tree's net
# slows every register below it, and one behind the buffer the memory alone.
proc lead_memory_clocks {buffers lead slack corner} {
  set moved {}
  foreach {inst buffer pin registers} $buffers {
    set memory_pin [get_pins [$inst getName]/[[$pin getMTerm] getName]]
    set input [$buffer findITerm A]
    set home [$buffer getLocation]
    set reference [register_mean $registers $corner]
    set reached [expr {$reference - [clock_arrival $memory_pin $corner]}]
    set levels 0
    while {$reached < $lead} {
      set feed [$input getNet]
      set place [$buffer getLocation]
      set driver ""
      foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break

      # Tap the net above, beside the memory and beside the driver
      $input disconnect
      $input connect [[$driver findITerm A] getNet]
      set best ""
      foreach location [list $home [$driver getLocation]] {
        $buffer setLocation {*}$location
        estimate_parasitics -placement
        set later [expr {[register_mean $registers $corner] - $reference}]
        set trial [expr {$reference - [clock_arrival $memory_pin $corner]}]
        if {$later <= $slack && ($best eq "" || $trial > [lindex $best 0])} {
          set best [list $trial $location]
        }
      }
      if {$best eq ""} {
        set best [list $reached $place]
      }
      lassign $best trial location
      puts [format "clock tree: %s leads by %.1f ps from %s, aiming at %.1f ps" [$inst getName] $trial [$driver getName] $lead]

      # Step back where the level gains nothing or overshoots more than the last fell short
      if {$trial <= $reached || $trial - $lead > $lead - $reached} {
        $input disconnect
        $input connect $feed
        $buffer setLocation {*}$place
        estimate_parasitics -placement
        break
      }
      $buffer setLocation {*}$location
      estimate_parasitics -placement
      set reached $trial
      incr levels
    }
    lappend moved $inst $memory_pin $registers $levels $reference
  }
  detailed_placement
  estimate_parasitics -placement
  foreach {inst memory_pin registers levels reference} $moved {
    set mean [register_mean $registers $corner]
    puts [format "clock tree: %s clocked at %.1f ps at %s, %d levels up, %.1f ps ahead of its registers' mean, which moved %+.1f ps" \
      [$inst getName] [clock_arrival $memory_pin $corner] $corner $levels [expr {$mean - [clock_arrival $memory_pin $corner]}] \
      [expr {$mean - $reference}]]
  }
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

# Read the partition's mean register clock arrival after its clock pin, by
# the slew at the pin, from the tables that its views' sessions write: the
# views give only the latest register (max_clock_tree_path), against which
# the tree builder balances, while flat timing and the port budgets count
# from the mean. Returns {corner {slew mean ...}}.
proc read_block_insertion {views corners} {
  set tables {}
  foreach corner $corners {
    set file $views/clock_insertion_$corner.tsv
    if {![file readable $file]} {
      error "clock tree: $file is missing"
    }
    set channel [open $file]
    set table {}
    foreach line [split [read $channel] \n] {
      if {$line eq "" || [string match #* $line] || [string match slew* $line]} continue
      lassign [split $line \t] slew mean
      if {![string is double -strict $slew] || ![string is double -strict $mean]} {
        error "clock tree: $file has an unreadable line: $line"
      }
      lappend table $slew $mean
    }
    close $channel
    if {[llength $table] < 4} {
      error "clock tree: $file holds fewer than two slews"
    }
    dict set tables $corner $table
  }
  return $tables
}

# The copies' mean register arrival after the clock pin at a slew there
proc block_clock_insertion {insertion corner slew} {
  set table [dict get $insertion $corner]
  set last [expr {[llength $table] - 4}]
  for {set index 0} {$index <= $last} {incr index 2} {
    lassign [lrange $table $index [expr {$index + 3}]] x0 y0 x1 y1
    if {$slew <= $x1 || $index == $last} {
      return [expr {$y0 + ($y1 - $y0) * (max($slew, $x0) - $x0) / double($x1 - $x0)}]
    }
  }
}

# The rising edge's arrival at a pin, midway between early and late, with
# the slew there, at one corner
proc clock_pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  set at [string first "(clk ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
    error "clock tree: no rising clk edge reaches [get_full_name $pin]"
  }
  with_output_to_variable text {report_slews -corner $corner -digits 6 $pin}
  if {![regexp {\^\s+([-0-9.]+):([-0-9.]+)} $text -> least most]} {
    error "clock tree: no slew at [get_full_name $pin]"
  }
  list [expr {($early + $late) / 2}] [expr {($least + $most) / 2}]
}

# Where a pin lies, in microns
proc pin_location {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
  lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {double($x) / $units}] [expr {double($y) / $units}]
}

# The spine's mean arrival less each copy's, by corner: {pin {corner ps}}
proc block_clock_offsets {insertion pins spine corners} {
  set offsets {}
  foreach pin $pins {
    foreach corner $corners {
      lassign [clock_pin_arrival $pin $corner] arrival slew
      set copy [expr {$arrival + [block_clock_insertion $insertion $corner $slew]}]
      dict set offsets $pin $corner [expr {[dict get $spine $corner] - $copy}]
    }
  }
  return $offsets
}

# The larger miss of the aim (block_clock_aim) over the corners
proc worst_offset {by_corner} {
  global block_clock_aim
  set misses {}
  dict for {corner value} $by_corner {
    lappend misses [expr {abs($value - [dict get $block_clock_aim $corner])}]
  }
  tcl::mathfunc::max {*}$misses
}

# Put buffers before each copy's clock pin, one stage at a time: at each
# stage try every cell of block_clock_delay_cells on the copies still open,
# take the one that leaves the offset nearest its aim at the worse corner,
# and stop a copy where no cell gains block_clock_gain ps on that. Only the
# copies' pin nets change, so the spine's mean arrival stays as measured.
proc balance_block_clocks {insertion corners} {
  global block_master block_clock_pin block_clock_delay_cells max_block_clock_delays block_clock_gain
  set block [ord::get_db_block]
  set spine {}
  foreach corner $corners {
    dict set spine $corner [mean_clock_arrival clk $corner]
  }
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $block_master} {
      lappend pins [get_pins [$inst getName]/$block_clock_pin]
    }
  }
  set offsets [block_clock_offsets $insertion $pins $spine $corners]
  set open $pins
  set added {}
  for {set stage 1} {[llength $open] && $stage <= $max_block_clock_delays} {incr stage} {
    set best {}
    foreach cell $block_clock_delay_cells {
      set trial {}
      foreach pin $open {
        lappend trial [insert_buffer -buffer_cell $cell -load_pins $pin -location [pin_location $pin] \
          -buffer_name clk_trial -net_name clk_trial]
      }
      estimate_parasitics -placement
      dict for {pin by_corner} [block_clock_offsets $insertion $open $spine $corners] {
        set worst [worst_offset $by_corner]
        if {![dict exists $best $pin] || $worst < [lindex [dict get $best $pin] 1]} {
          dict set best $pin [list $cell $worst $by_corner]
        }
      }
      remove_buffers $trial
      estimate_parasitics -placement
    }
    set still {}
    foreach pin $open {
      lassign [dict get $best $pin] cell worst by_corner
      if {[worst_offset [dict get $offsets $pin]] - $worst < $block_clock_gain} continue
      set copy [get_name [get_property $pin instance]]
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location [pin_location $pin] \
        -buffer_name ${copy}_clk_delay_$stage -net_name ${copy}_clk_delayed_$stage]
      lappend added $buffer
      dict set offsets $pin $by_corner
      lappend still $pin
    }
    set open $still
    if {[llength $open]} {
      estimate_parasitics -placement
      set offsets [dict merge $offsets [block_clock_offsets $insertion $open $spine $corners]]
    }
  }
  global_connect
  detailed_placement
  foreach buffer $added {
    set_dont_touch [get_cells [get_full_name $buffer]]
  }
  estimate_parasitics -placement
  set offsets [block_clock_offsets $insertion $pins $spine $corners]
  foreach pin $pins {
    set copy [get_name [get_property $pin instance]]
    set delays [lmap buffer $added {expr {[string match ${copy}_clk_delay_* [get_name $buffer]] ? [get_property $buffer ref_name] : [continue]}}]
    set line [format "clock tree: %s gets %d delay buffers (%s);" [get_full_name $pin] [llength $delays] [join $delays ", "]]
    foreach corner $corners {
      append line [format " at %s the spine's mean is %.1f ps, the copy's %.1f ps" $corner \
        [dict get $spine $corner] [expr {[dict get $spine $corner] - [dict get $offsets $pin $corner]}]]
    }
    puts $line
  }
}
