# Top floorplan

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Take the frozen outline, which must hold the edge strips, two partition
# columns with the spine between them, and the midline channel
set block_cell [[ord::get_db] findMaster $block_master]
set part_width [expr {double([$block_cell getWidth]) / $units}]
set part_height [expr {double([$block_cell getHeight]) / $units}]
set site_width 0.054
set row_pair 0.54
set width [expr {$site_width * ceil((2 * $edge_strip + 2 * $part_width + $spine_width) / $site_width)}]
set height [expr {$row_pair * ceil((2 * $end_margin + 2 * $part_height + $midline_channel) / $row_pair)}]
puts [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um" $die_width $die_height $part_width $part_height]
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
  error [format "the partitions, strips and spine need %.3f x %.3f um, not the frozen %.3f x %.3f um" $width $height $die_width $die_height]
}
set width $die_width
set height $die_height
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $flow_root/flow/lib/tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Spine and row bounds
set spine_west [expr {$edge_strip + $part_width}]
set spine_east [expr {$spine_west + $spine_width}]
set south_row $end_margin
set north_row [expr {$end_margin + $part_height + $midline_channel}]
set midline [expr {$end_margin + $part_height + $midline_channel / 2}]

# Number each partition copy by the ties on its partition_id pins
proc partition_number {inst} {
  set number 0
  foreach bit {0 1} {
    lassign [signal_source [[$inst findITerm "partition_id\[$bit\]"] getNet]] kind source
    if {$kind ne "pin" || ![string match TIE* [[[$source getInst] getMaster] getName]]} {
      error "partition_id\[$bit\] of [$inst getName] is not tied"
    }
    if {[string match TIEHI* [[[$source getInst] getMaster] getName]]} {
      incr number [expr {1 << $bit}]
    }
  }
  return $number
}

# Place NW and SW west of the spine and NE and SE east of it, each turned so
# that its spine edge faces the spine and its inner end the midline
set corners {NW 0 NE 1 SW 2 SE 3}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $block_master} continue
  set number [partition_number $inst]
  set corner [lindex [dict keys $corners] [lsearch [dict values $corners] $number]]
  set x [expr {[string index $corner 1] eq "W" ? $edge_strip : $spine_east}]
  set y [expr {[string index $corner 0] eq "N" ? $north_row : $south_row}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $partition_orientations $corner]
  puts "floorplan: partition $number ([$inst getName]) placed $corner"
}

# Place the queue memories in the spine, by link number as their names sort
set queue_width 8.36
set queue_height 33.6
set queues {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend queues [$inst getName]
  }
}
set queues [lsort -dictionary $queues]
set west_x [expr {$spine_west + $macro_halo}]
set east_x [expr {$spine_east - $macro_halo - $queue_width}]
set centre_x [expr {($spine_west + $spine_east - $queue_width) / 2}]
set north_y [expr {$midline + $queue_offset}]
set south_y [expr {$midline - $queue_offset - $queue_height}]
set places [list \
  [list $east_x $north_y R0] [list $west_x $north_y MY] \
  [list $centre_x [expr {$height - $end_margin - $macro_halo - $queue_height}] R0] \
  [list $centre_x [expr {$end_margin + $macro_halo}] R0] \
  [list $east_x $south_y R0] [list $west_x $south_y MY]]
foreach name $queues place $places {
  lassign $place x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# Put each X and Z pin on the die edge facing the partition pin that it
# joins, on that pin's layer, so that the link keeps the partition's order
# and its wires cross the edge strip straight
set die [$block getDieArea]
set facing 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string range $name 0 1] ni {xp xm zp zm}} continue
  set partition_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $block_master} {
      set partition_pin $iterm
    }
  }
  if {$partition_pin eq ""} {
    error "$name joins no partition pin"
  }
  set shape [lindex [[lindex [[$partition_pin getMTerm] getMPins] 0] getGeometry] 0]
  set box [$partition_pin getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set x [expr {[$box xMin] < ([$die xMin] + [$die xMax]) / 2 ? [$die xMin] : [$die xMax]}]
  place_pin -pin_name $name -layer [[$shape getTechLayer] getName] \
    -location [list [expr {double($x) / $units}] $y] -force_to_die_boundary
  incr facing
}
puts "floorplan: $facing X and Z pins face their partition pins"

# Put Y+ at the north end and Y- at the south end in the same order, each
# pin at its fixed place. Y- takes the east half of the south end alone, and
# AXI, clocks, resets and scan the west half, so that no other pin lies
# among the link's.
proc place_y_link {pins first_x y} {
  global y_pin_layer y_pin_pitch spine_west spine_east
  set last_x [expr {$first_x + ([llength $pins] - 1) * $y_pin_pitch}]
  if {$first_x < $spine_west || $last_x > $spine_east} {
    error "the Y link pins from x = $first_x to $last_x leave the spine ($spine_west to $spine_east)"
  }
  set index 0
  foreach name $pins {
    place_pin -pin_name $name -layer $y_pin_layer \
      -location [list [expr {$first_x + $index * $y_pin_pitch}] $y] -force_to_die_boundary
    incr index
  }
}
set spine_centre [expr {($spine_west + $spine_east) / 2}]
place_y_link [ordered_pins yp_ $link_pin_order] $y_plus_first_x $die_height
set y_minus_pins [ordered_pins ym_ $link_pin_order]
if {$y_minus_first_x < $spine_centre} {
  error "the Y- pins start at x = $y_minus_first_x, west of the spine's centre ($spine_centre)"
}
place_y_link $y_minus_pins $y_minus_first_x 0
puts "floorplan: Y+ pins from x = $y_plus_first_x and Y- pins from x = $y_minus_first_x, $y_pin_pitch um apart"
set south_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ni {SIGNAL CLOCK} || [string range $name 0 1] in {xp xm zp zm yp ym}} continue
  lappend south_pins $name
}
set_io_pin_constraint -pin_names $south_pins -region bottom:[format "%.3f-%.3f" $spine_west $spine_centre]
place_pins -hor_layers $side_pin_layers -ver_layers $end_pin_layers

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source $flow_root/flow/engine/pdn.tcl

# Scan flops of the spine, joined to the supplies like the cells they replace
swap_scan_flops $scan_enable
global_connect

report_stage $build 2_floorplan
save_stage $build 2_floorplan
