# Drivers without parasitics

# List the drivers that report_parasitic_annotation names and that have a
# load on their net. An unloaded output (a spare carry, a memory bit that
# nothing reads) needs no wires and is left out.
proc loaded_bare_drivers {} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set bare {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    # OpenSTA finds no net of a port, whose own net has its name
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set driver_name [get_full_name $driver]
      set nets [get_nets -quiet -of_objects $driver]
    } elseif {[get_ports -quiet $name] ne ""} {
      set driver_name [get_full_name [get_ports $name]]
      set nets [get_nets -quiet $driver_name]
    } else {
      error "$name is named by the annotation report but is neither a pin nor a port"
    }
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach other [get_pins -quiet -of_objects $net] {
        if {[get_full_name $other] ne $driver_name} {
          lappend bare $name
          break
        }
      }
    }
  }
  return [lsort -unique $bare]
}
