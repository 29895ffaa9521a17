# Partition pins

# The spine edge is the die's west edge and the inner end its south edge in
# the NE copy. Each group of the plan starts at its distance from the inner
# end, bits ascending, and alternates M4 and M6. The copies are turned about
# the spine (MY) and the midline (MX), so a group lies at the same distance
# from the midline in all four.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set west [expr {double([$die xMin]) / $units}]
set east [expr {double([$die xMax]) / $units}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $units}]

# Tell whether a point of the edge lies on or beside a pair of M6 straps,
# which run to both edges and shut an M6 pin there in
proc under_strap {y} {
  set clearance 0.24
  set pair [expr {2 * $::m6_width + $::m6_spacing}]
  set phase [expr {fmod($y - $::m6_offset + $clearance, $::m6_pitch)}]
  return [expr {$phase < $pair + 2 * $clearance}]
}

# Place one group's ports in order along an edge from a starting point. A pin
# that would lie on the straps takes the group's first layer.
proc place_group {names x start layers} {
  set y $start
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    if {$layer eq "M6" && [under_strap $y]} {
      set layer [lindex $layers 0]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $::pin_step}]
    incr index
  }
  return $y
}

# Find every signal port once, and fail on one that no group names
set unplanned [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {SIGNAL CLOCK}} {
    dict set unplanned [$bterm getName] 1
  }
}
proc take_ports {prefix buses} {
  upvar unplanned unplanned
  set names {}
  foreach bus $buses {
    lappend names {*}[ordered_pins $prefix$bus {""}]
  }
  foreach name $names {
    if {![dict exists $unplanned $name]} {
      error "pin $name is planned twice"
    }
    dict unset unplanned $name
  }
  return $names
}

# Link pins on the outer edge, in the PCS's order
set link_names [take_ports link_ $link_pin_order]
set link_end [place_group $link_names $east $link_pin_start $link_pin_layers]
puts [format "pins: link group on the outer edge from %.3f to %.3f um" $link_pin_start [expr {$link_end - $pin_step}]]

# Spine-edge groups from the plan's table
set next 0.0
foreach {group start buses} $spine_pin_groups {
  if {$start eq "next"} {
    set start [expr {$next + $group_gap}]
  } elseif {$start < $next} {
    error [format "pin group %s starts at %.3f um, inside the group before it (%.3f um)" $group $start $next]
  }
  set names [take_ports "" $buses]
  set next [place_group $names $west $start $spine_pin_layers]
  puts [format "pins: %s, %d pins from %.3f to %.3f um" $group [llength $names] $start [expr {$next - $pin_step}]]
}
if {$next > $die_height} {
  error [format "the spine-edge groups end at %.3f um, beyond the edge (%.3f um)" $next $die_height]
}

# Scan pins in the middle of each chain's band for now; placement moves them
# beside the ends of their chains once they are stitched
set scan_names [take_ports "" {scan_in scan_out}]
set chains [expr {[llength $scan_names] / 2}]
foreach name $scan_names {
  regexp {\[([0-9]+)\]} $name -> chain
  set y [expr {($chain + 0.5) * $die_height / $chains}]
  place_pin -pin_name $name -layer [lindex $spine_pin_layers 0] -location [list $west $y] -force_to_die_boundary
}
if {[dict size $unplanned]} {
  error "pins outside the plan: [dict keys $unplanned]"
}
