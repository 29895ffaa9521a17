# Worst slack behind every port, for the budget pages and the held view
#
# Writes FILE: a header line of HEADER's fields, a line for each port with
# its direction and the worst slack of the paths from an input or to an
# output on SIDE (max or min), "none" where no path is timed, and "end".
proc write_port_slack {file header side} {
  set out [open $file.tmp w]
  puts $out [join [concat run $header] \t]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $port -path_delay $side]
    } elseif {$direction eq "output"} {
      set paths [find_timing_paths -to $port -path_delay $side]
    } else {
      continue
    }
    set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    puts $out [join [list port $name $direction $slack] \t]
  }
  puts $out end
  close $out
  file rename -force $file.tmp $file
}
