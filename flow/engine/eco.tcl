# Top ECO on the routed database

set start_stage 6_final
set corners {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set port_buffer BUFx4_ASAP7_75t_R

# Note what each instance is now, to find the nets that the edits touch
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Time on extracted wires, as the sign-off does
remove_fillers
extract_parasitics -for_timing -ext_model_file $extraction_rules
global_route -start_incremental

# Buffer each output port that a register drives straight. Scan stitching
# joins the last flop of a chain to its port after the ports are buffered.
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [string match BUF* [[$driver getMaster] getName]]} continue
  set name [string map {[ _ ] _} [$bterm getName]]
  insert_buffer -buffer_cell $port_buffer -net [[$bterm getNet] getName] \
    -buffer_name port_$name -net_name port_$name
  incr port_buffers
}
puts "eco: $port_buffers output ports buffered"

# Buffer each input port that meets logic. Repair after placement can take a
# port's own buffer into the gate behind it, as it did at yp_tx_ready, and
# the sign-off takes a port that meets anything but a buffer or an inverter
# for an unbuffered one.
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  set bare 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} continue
  set name [string map {[ _ ] _} [$bterm getName]]
  insert_buffer -buffer_cell $port_buffer -net [[$bterm getNet] getName] \
    -buffer_name port_$name -net_name port_$name
  incr port_buffers
}
puts "eco: $port_buffers input ports buffered"

# Repair slew with the scan controls free, then hold them again. The timer
# gives a net under case analysis no slew, so repair left the long scan_mode
# net to the clock gates' test pins alone, and the sign-off, which does time
# its slew, saw 390 ps at their SE pins at SS against 320.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
read_constraints $flow_root/$func_sdc
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose

# Take up the wires of every net at a new or changed cell, and route them again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $build/7_eco.drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# Fill the rows again
filler_placement $filler_cells
global_connect
check_placement -verbose
save_stage $build 7_eco
write_verilog $build/7_eco.v

extract_parasitics -for_timing -ext_model_file $extraction_rules
report_corners $build 7_eco $corners
report_stage $build 7_eco
