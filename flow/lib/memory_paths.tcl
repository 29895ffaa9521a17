# Memory clock and path report

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source $flow_root/flow/lib/flow.tcl
set level $::env(MEMORY_LEVEL)
set database $::env(MEMORY_DB)
set report $::env(REPORT)
set block_master buffer_partition
set started [clock seconds]

proc progress {text} {
  puts [format "memory paths: %s (%d s)" $text [expr {[clock seconds] - $::started}]]
}

# Check the inputs
switch $level {
  partition {set sdc $flow_root/flow/constraints/partition_func.sdc}
  engine {set sdc $flow_root/flow/constraints/engine_func.sdc}
  default {error "MEMORY_LEVEL must be partition or engine, not $level"}
}
set inputs [list $database $sdc]
if {$level eq "engine"} {
  set views $::env(PARTITION_VIEWS)
  lappend inputs $views/${block_master}_SS.lib $views/${block_master}_FF.lib
}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    error "$file is missing or empty"
  }
}

# Read both corners, each with its own views
progress "reading $database at $level level"
if {$level eq "partition"} {
  read_corner_libraries {SS FF}
} else {
  define_corners SS FF
  foreach corner {SS FF} {
    foreach file [concat $lib_files($corner) $macro_libs $views/${block_master}_$corner.lib] {
      read_liberty -corner $corner $file
    }
  }
}
read_db $database
source $rc_file
set block [ord::get_db_block]

# Extract routed wires, else estimate them from placement
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $extraction_rules
  set wires extracted
} else {
  set wires "estimated from placement"
}
set clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
if {!$routed} {
  estimate_parasitics -placement
}
progress "timed on wires $wires"

# Read a pin's early and late rising clock arrival at one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+)} [string trim $line] -> clock early late]} {
      if {[string is double -strict $early] && [string is double -strict $late]} {
        return [list $early $late]
      }
    }
  }
  error "no rising clock arrival at [get_full_name $pin] at $corner"
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Find the memories and the registers of clk
set memories [get_cells -quiet -filter "ref_name =~ fake*"]
if {![llength $memories]} {
  error "no memory in $database"
}
set register_pins {}
foreach cell [get_cells -quiet -filter "is_sequential == true"] {
  if {[string match fake* [get_property $cell ref_name]]} continue
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {[llength $pin]} {
    lappend register_pins $pin
  }
}
progress "[llength $memories] memories, [llength $register_pins] registers"

# Mean register arrival at each corner, from every fifth register
set mean_register {}
foreach corner {SS FF} {
  set values {}
  set index 0
  foreach pin $register_pins {
    if {[incr index] % 5} continue
    lappend values [lindex [clock_arrival $pin $corner] 1]
  }
  dict set mean_register $corner [mean $values]
}

# Record each memory's clock, input and output slack
set handle [open $report w]
puts $handle [join {memory clock_pin arrival_SS arrival_FF lead_SS lead_FF input_setup_SS output_setup_SS input_hold_FF} \t]
set worst [dict create input_setup Inf output_setup Inf input_hold Inf lead_SS Inf lead_FF Inf]
foreach memory $memories {
  set name [get_full_name $memory]
  set clock_pins [get_pins -quiet -of_objects $memory -filter "is_clock == true"]
  set inputs [get_pins -quiet -of_objects $memory -filter "direction == input && is_clock != true"]
  set outputs [get_pins -quiet -of_objects $memory -filter "direction == output"]
  set input_setup Inf
  set input_hold Inf
  foreach pin $inputs {
    foreach {property variable} {slack_max input_setup slack_min input_hold} {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && abs($value) < 1e6} {
        set $variable [expr {min([set $variable], $value)}]
      }
    }
  }
  set output_setup Inf
  foreach pin $outputs {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      set output_setup [expr {min($output_setup, $value)}]
    }
  }
  foreach pin $clock_pins {
    lassign [clock_arrival $pin SS] - arrival_SS
    lassign [clock_arrival $pin FF] - arrival_FF
    set lead_SS [expr {[dict get $mean_register SS] - $arrival_SS}]
    set lead_FF [expr {[dict get $mean_register FF] - $arrival_FF}]
    puts $handle [join [list $name [get_property $pin lib_pin_name] \
      [format %.1f $arrival_SS] [format %.1f $arrival_FF] [format %.1f $lead_SS] [format %.1f $lead_FF] \
      [format %.1f $input_setup] [format %.1f $output_setup] [format %.1f $input_hold]] \t]
    dict set worst lead_SS [expr {min([dict get $worst lead_SS], $lead_SS)}]
    dict set worst lead_FF [expr {min([dict get $worst lead_FF], $lead_FF)}]
  }
  foreach key {input_setup output_setup input_hold} {
    dict set worst $key [expr {min([dict get $worst $key], [set $key])}]
  }
}
puts $handle [join [list mean_register - [format %.1f [dict get $mean_register SS]] [format %.1f [dict get $mean_register FF]]] \t]
close $handle

# Stop where a figure was not found
dict for {key value} $worst {
  if {$value == Inf} {
    error "no $key figure was found for any memory"
  }
}
progress [format "registers' mean clock %.1f ps at SS, %.1f ps at FF; least memory lead %.1f ps at SS, %.1f ps at FF" \
  [dict get $mean_register SS] [dict get $mean_register FF] [dict get $worst lead_SS] [dict get $worst lead_FF]]
progress [format "worst memory input setup %.1f ps, output setup %.1f ps at SS; input hold %.1f ps at FF" \
  [dict get $worst input_setup] [dict get $worst output_setup] [dict get $worst input_hold]]
progress "wrote $report"
