# Floorplan picture of a placed level

# A failed command leaves the GUI waiting for input, and the GUI's exit
# always returns status 0, so the steps run under catch and a failure shows
# as its FAILED line and a missing picture.
if {[catch {

source [file join [file dirname [info script]] .. platform.tcl]

# Read the views and the placed DEF
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs $::env(BLOCK_LEFS)] {
  read_lef $file
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / $dbu}]
set die_y0 [expr {[$die yMin] / $dbu}]
set die_x1 [expr {[$die xMax] / $dbu}]
set die_y1 [expr {[$die yMax] / $dbu}]

# Units, pin groups and margins of each level
# Instance names keep the DEF's escaped brackets, so "??" stands for a
# backslash and a bracket in the unit patterns.
switch $::env(LEVEL) {
  engine {
    set units {
      u_midline_station.* 0 #00ff00 "midline station"
      u_return_station.*  1 #ffff00 "return station"
      u_command_station.* 2 #00ffff "command station"
      g_y_station*        3 #ff00ff "Y stations"
    }
    set pin_groups {xm_* X- zm_* Z- xp_* X+ zp_* Z+ yp_* Y+ ym_* Y- axi_* AXI}
    set margin {30 62 30 24}
    set label_size 22
  }
  partition {
    set units {
      g_lane??0??.*   0 #00ff00 "lane 0"
      g_lane??1??.*   2 #00ffff "lane 1"
      u_feedthrough.* 3 #ff00ff "link feedthrough"
    }
    set pin_groups {link_* link * "spine edge"}
    set margin {34 18 16 6}
    set label_size 16
  }
  default {
    error "LEVEL must be engine or partition, not $::env(LEVEL)"
  }
}
lassign $margin margin_west margin_south margin_east margin_north

# Frame the die with room for the labels
set width 800
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
set area [list [expr {$die_x0 - $margin_west}] [expr {$die_y0 - $margin_south}] \
               [expr {$die_x1 + $margin_east}] [expr {$die_y1 + $margin_north}]]
set pixels_per_micron [expr {$width / ([lindex $area 2] - [lindex $area 0])}]

# Highlight each unit's cells
set legend {}
foreach {pattern group color text} $units {
  set count [select -type Inst -name $pattern -highlight $group]
  if {$count == 0} {
    error "no instance matches $pattern"
  }
  puts "floorplan picture: $count cells of $text ($pattern)"
  lappend legend $color $text
}
gui::clear_selections

# Label the macros at their centres
set line_gap [expr {0.3 * $label_size / $pixels_per_micron}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[regexp {^g_bank\[(\d+)\]} $name -> bank]} {
    add_label -position [list $x $y] -anchor center -color white -size $label_size "bank $bank"
  } elseif {[regexp {^g_lane\[(\d+)\]\.u_lane\.u_(\w+)_ram} $name -> lane memory]} {
    add_label -position [list $x [expr {$y + $line_gap}]] -anchor "bottom center" -color white -size [expr {$label_size - 3}] "lane $lane"
    add_label -position [list $x [expr {$y - $line_gap}]] -anchor "top center" -color white -size [expr {$label_size - 3}] $memory
  } elseif {[regexp {^u_part_\w+$} $name]} {
    add_label -position [list $x $y] -anchor center -color white -size [expr {$label_size + 3}] $name
  }
}

# Gather the signal pins into their groups, the first matching pattern taking each
array set group_box {}
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [string map {\\ {}} [$bterm getName]]
  foreach {pattern text} $pin_groups {
    if {![string match $pattern $name]} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $pin_layers} {
          lappend pin_layers $layer
        }
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![info exists group_box($text)]} {
          set group_box($text) $corners
        } else {
          lassign $group_box($text) x0 y0 x1 y1
          set group_box($text) [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                     [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
      }
    }
    break
  }
}

# Label each pin group outside the edge that it lies on
# Pin markers keep their size in pixels, so the gap to a label does too.
set gap [expr {30 / $pixels_per_micron}]
foreach {pattern text} $pin_groups {
  if {![info exists group_box($text)]} {
    error "no signal pin matches $pattern"
  }
  lassign $group_box($text) x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0 / $dbu}]
  set y [expr {($y0 + $y1) / 2.0 / $dbu}]
  if {$x1 / $dbu <= $die_x0 + 1} {
    add_label -position [list [expr {$die_x0 - $gap}] $y] -anchor "right center" -color white -size $label_size $text
  } elseif {$x0 / $dbu >= $die_x1 - 1} {
    add_label -position [list [expr {$die_x1 + $gap}] $y] -anchor "left center" -color white -size $label_size $text
  } elseif {$y0 / $dbu <= $die_y0 + 1} {
    add_label -position [list $x [expr {$die_y0 - $gap}]] -anchor "top center" -color white -size $label_size $text
  } else {
    add_label -position [list $x [expr {$die_y1 + $gap}]] -anchor "bottom center" -color white -size $label_size $text
  }
  puts "floorplan picture: pin group $text from ([expr {$x0 / $dbu}], [expr {$y0 / $dbu}]) to ([expr {$x1 / $dbu}], [expr {$y1 / $dbu}])"
}

# Write the legend below the die, two entries a row
# Label sizes are in points, so the row pitch follows the picture's scale.
set row_pitch [expr {2.0 * $label_size / $pixels_per_micron}]
set row 0
set column 0
set column_width [expr {($die_x1 - $die_x0) * 0.55}]
foreach {color text} $legend {
  set x [expr {$die_x0 + $column * $column_width}]
  set y [expr {[lindex $area 1] + (1.5 - $row) * $row_pitch}]
  add_label -position [list $x $y] -anchor "left center" -color $color -size $label_size "\u25a0 $text"
  incr column
  if {$column == 2} {
    set column 0
    incr row
  }
}

# Show cells, macro outlines and pin markers, hide supplies and wires
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Layers/*" visible false
foreach layer $pin_layers {
  gui::set_display_controls "Layers/$layer" visible true
}

# Save the picture with room for the labels
save_image -area $area -width $width [file normalize $::env(PNG)]
puts "floorplan picture: wrote $::env(PNG), $width pixels wide"

} message]} {
  puts "floorplan picture: FAILED: $message"
}
exit
