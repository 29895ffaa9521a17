# Scan insertion on the database

# Follow a net back through buffers and inverters to a port or a cell output
proc signal_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none ""]
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    lassign [signal_source $net] kind source
    if {$kind ne "pin"} {
      return $source
    }
    set gate [$source getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      return ""
    }
    set net [[$gate findITerm CLK] getNet]
  }
}

# Replace each DFFHQN by the SDFH of the same size and flavour, under the same name
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> size flavour]} continue
    set scan_master [$db findMaster SDFHx${size}_$flavour]
    if {$scan_master eq "NULL"} {
      error "no scan twin for $master_name"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH"
  return $swapped
}

# Pairs of synchronizer stages whose first stage takes one of the given inputs
proc synchronizer_pairs {flops async_inputs} {
  set first {}
  foreach inst $flops {
    lassign [signal_source [[$inst findITerm D] getNet]] kind source
    if {$kind eq "port" && $source in $async_inputs} {
      dict set first [$inst getName] $inst
    }
  }
  set pairs {}
  foreach inst $flops {
    lassign [signal_source [[$inst findITerm D] getNet]] kind source
    if {$kind eq "pin" && [dict exists $first [[$source getInst] getName]]} {
      dict set pairs [[$source getInst] getName] $inst
    }
  }
  if {[dict size $pairs] != [dict size $first]} {
    error "a synchronizer first stage has no second stage to follow it in a chain"
  }
  return $pairs
}

# Order flops into chains by place. Each chain takes a band across the die and
# runs out along one half of the band and back along the other, so that both
# of its ends lie at the edge given (left, right, bottom or top).
proc order_chains {flops count edge} {
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set clock [[[$inst findITerm CLK] getNet] getName]
    if {$edge in {left right}} {
      lappend placed [list $inst $x $y $clock]
    } else {
      lappend placed [list $inst $y $x $clock]
    }
  }

  # Bands across the edge, then out and back along each band
  set placed [lsort -integer -index 2 $placed]
  set total [llength $placed]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $placed [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $band] / 2}]
    set out [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    if {$edge in {right top}} {
      set out [lreverse $out]
      set back [lreverse $back]
    }
    set run [group_by_clock [concat $out $back]]
    lappend chains [lmap entry $run {lindex $entry 0}]
  }
  return $chains
}

# Keep the flops of one clock net together inside each short stretch of a
# chain. A link between two gated branches of the tree needs hold buffers at
# the fast corner once the branches are skewed, and location alone changes
# branch at about every second link.
proc group_by_clock {run} {
  if {$::scan_window <= 0} {
    return $run
  }
  set window [expr {$::scan_window * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set ordered {}
  set last ""
  set index 0
  while {$index < [llength $run]} {

    # Take one stretch of the run, its length measured along the band
    set first [lindex $run $index 1]
    set stretch {}
    while {$index < [llength $run] && abs([lindex $run $index 1] - $first) < $window} {
      lappend stretch [lindex $run $index]
      incr index
    }

    # List its clock nets, the one that ended the last stretch first
    set members [dict create]
    foreach entry $stretch {
      dict lappend members [lindex $entry 3] $entry
    }
    set clocks [dict keys $members]
    if {$last in $clocks} {
      set clocks [concat [list $last] [lsearch -all -inline -not -exact $clocks $last]]
    }
    foreach clock $clocks {
      lappend ordered {*}[dict get $members $clock]
    }
    set last [lindex $clocks end]
  }
  return $ordered
}

# Connect one chain from a scan input port through its flops to a scan output port
proc stitch_chain {flops scan_in scan_out} {
  set block [ord::get_db_block]
  set in_net [[$block findBTerm $scan_in] getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block $scan_in]
    [$block findBTerm $scan_in] connect $in_net
  }
  set previous $in_net
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $previous
    }
  }

  # Take the output port off its tie cell and hang it on the last flop
  set out_bterm [$block findBTerm $scan_out]
  set out_net [$out_bterm getNet]
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      } else {
        $iterm disconnect
      }
    }
    $out_bterm disconnect
    if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
      odb::dbNet_destroy $out_net
    }
  }
  $out_bterm connect $previous
}

# Stitch the scan flops of each clock into chains by place. Chains lists
# clock, count of chains, and the scan port indexes that they take.
proc stitch_scan_chains {chains async_inputs edge report} {
  set block [ord::get_db_block]
  set by_clock {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend by_clock [clock_root $inst] $inst
  }
  set file [open $report w]
  foreach {clock count indexes} $chains {
    if {![dict exists $by_clock $clock]} {
      error "no scan flops on clock $clock"
    }
    set flops [dict get $by_clock $clock]
    dict unset by_clock $clock

    # Keep each synchronizer's first stage right ahead of its second
    set pairs [synchronizer_pairs $flops $async_inputs]
    set followers {}
    dict for {first second} $pairs {
      dict set followers [$second getName] [$block findInst $first]
    }
    set movable {}
    foreach inst $flops {
      if {![dict exists $pairs [$inst getName]]} {
        lappend movable $inst
      }
    }

    set chain_index 0
    foreach chain [order_chains $movable $count $edge] {
      set ordered {}
      foreach inst $chain {
        if {[dict exists $followers [$inst getName]]} {
          lappend ordered [dict get $followers [$inst getName]]
        }
        lappend ordered $inst
      }
      set port [lindex $indexes $chain_index]
      stitch_chain $ordered "scan_in\[$port\]" "scan_out\[$port\]"
      puts $file "chain $port clock $clock flops [llength $ordered]"
      puts "scan: chain $port on $clock holds [llength $ordered] flops"
      incr chain_index
    }
  }
  close $file
  if {[dict size $by_clock]} {
    error "scan flops left on clocks [dict keys $by_clock]"
  }
}
