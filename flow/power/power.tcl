# Standard-cell power by activity window

source [file join [file dirname [info script]] .. lib flow.tcl]

set design $::env(DESIGN)
set out $::env(OUT)
file mkdir $out

# Views at the corner asked for
set corner $::env(CORNER)
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs $::env(BLOCK_LEFS)] {
  read_lef $file
}
read_libraries $corner $::env(BLOCK_LIBS)

# Record the corner and its first cell library beside the reports
set channel [open $out/corner w]
puts $channel "$corner [lindex $lib_files($corner) 0]"
close $channel

# Routed netlist with its parasitics
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# One report for each activity file. Every file of a level names the same
# pins, so each read replaces all the activity of the one before.
foreach {name saif} $::env(SAIFS) {
  puts "power: $design, $name from $saif"
  read_saif -scope $design $saif
  report_activity_annotation > $out/$name.annotation.rpt
  report_power -digits 4 > $out/$name.rpt
  report_power -format json -digits 6 > $out/$name.json
  puts [exec tail -n 9 $out/$name.rpt]
}
