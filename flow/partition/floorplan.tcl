# Partition floorplan

source [file join [file dirname [info script]] setup.tcl]

# Take the frozen outline, and hold the netlist's starting utilization to the plan
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set netlist_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set netlist_area [expr {$netlist_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set width $die_width
set height $die_height
set starting [expr {$netlist_area / ($width * $height)}]
puts [format "floorplan: %.1f um2 of cells and memories in %.3f x %.3f um, %.1f%% starting utilization against %.0f%%" \
  $netlist_area $width $height [expr {100 * $starting}] [expr {100 * $utilization}]]
if {abs($starting - $utilization) > $utilization_tolerance} {
  error [format "starting utilization %.1f%% lies more than %.0f points from %.0f%%" \
    [expr {100 * $starting}] [expr {100 * $utilization_tolerance}] [expr {100 * $utilization}]]
}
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

# Pins from the plan
source $flow_root/flow/partition/pins.tcl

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
