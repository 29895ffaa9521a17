# Partition floorplan

source [file join [file dirname [info script]] setup.tcl]

# Size the core from the netlist at the starting utilization
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set netlist_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set netlist_area [expr {$netlist_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set row_pair 0.54
set site_width 0.054
set width [expr {$site_width * ceil(sqrt($netlist_area / $utilization / $aspect) / $site_width)}]
set height [expr {$row_pair * ceil($aspect * $width / $row_pair)}]
puts [format "floorplan: %.1f um2 of cells and memories in %.3f x %.3f um" $netlist_area $width $height]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $flow_root/flow/lib/tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Sort the memories by name, banks 0 to 3, then each lane's two counter memories
proc memories {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set banks [memories fakeram_256x64]
set counters [memories fakeregfile_128x64]
set bank_width 16.72
set bank_height 42.0
set counter_width 8.36
set counter_height 33.6

# Place the banks as a 2 x 2 group at the spine edge and the inner end. The
# west column is mirrored so that both columns face the channel between them.
set bank_x0 [expr {$spine_strip + $macro_halo}]
set bank_x1 [expr {$bank_x0 + $bank_width + $bank_channel}]
set bank_y0 [expr {$inner_strip + $macro_halo}]
set bank_y1 [expr {$bank_y0 + $bank_height + 2 * $macro_halo}]
foreach name $banks x [list $bank_x0 $bank_x1 $bank_x0 $bank_x1] y [list $bank_y0 $bank_y0 $bank_y1 $bank_y1] orient {MY R0 MY R0} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# Stack the counter memories at the outer edge, facing the lane logic between
# them and the banks, lane 0 nearest the inner end
set counter_x [expr {$width - $outer_strip - $macro_halo - $counter_width}]
set counter_y $bank_y0
foreach name $counters {
  place_macro -macro_name $name -location [list $counter_x $counter_y] -orientation R0
  set counter_y [expr {$counter_y + $counter_height + 2 * $macro_halo}]
}
set lane_gap [expr {$counter_x - $macro_halo - ($bank_x1 + $bank_width + $macro_halo)}]
if {$lane_gap < $lane_channel} {
  error [format "the lane channel is %.1f um, less than %.1f" $lane_gap $lane_channel]
}
if {$counter_y - 2 * $macro_halo > $height} {
  error "the counter memories do not fit the height"
}

# Put the own link's pins at the outer edge and all spine traffic at the spine edge
set link_pins {}
set spine_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
  if {[string match link_* [$bterm getName]]} {
    lappend link_pins [$bterm getName]
  } else {
    lappend spine_pins [$bterm getName]
  }
}

# Keep the link's pins in one group in the PCS's order, bits ascending from
# the partition's inner end: the received beat with its credits and ready,
# then the sent beat with its credits and ready
set link_order [ordered_pins link_ $link_pin_order]
set_io_pin_constraint -pin_names $link_order -region right:*
set_io_pin_constraint -pin_names $link_order -group -order
set_io_pin_constraint -pin_names $spine_pins -region left:*
place_pins -hor_layers $pin_layers -ver_layers M5

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source $flow_root/flow/partition/pdn.tcl

# Scan flops, joined to the supplies like the cells they replace
swap_scan_flops $scan_enable
global_connect

report_stage $build 2_floorplan
save_stage $build 2_floorplan
