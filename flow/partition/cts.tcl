# Partition clock tree

set start_stage 3_place
set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# Buffer the ports, which placement leaves bare, so that none meets logic
buffer_ports
detailed_placement

# Estimate clock wires on M5, which has 19 ohm/um against the platform's 51
set_wire_rc -clock -layer $clock_wire_layer

# Take the memories off their clock nets. The tree builder would put them on
# a macro tree of their own, clocked well ahead of the registers that feed
# them, and hold repair would pay for it at every memory input.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  set registers {}
  foreach pin $memory_clock_pins {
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
    lappend memory_clocks $inst $pins [lsort -unique $registers]
  }
}
puts "clock tree: [expr {[llength $memory_clocks] / 3}] memories held off the tree"

# Build the tree, with one root gate as the RTL has it
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -no_gate_clones

# Give each memory a leaf buffer of its own, fed like the leaf of the nearest
# register of its clock. A memory clock pin loads as much as 50 registers, so
# on a register leaf it slows the edge at every register there.
foreach {inst pins registers} $memory_clocks {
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
report_corners $build 4_cts_tree $corners

# Repair setup, then hold with margin at both corners
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners $build 4_cts $corners
report_stage $build 4_cts
save_stage $build 4_cts
