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
