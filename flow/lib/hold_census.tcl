# Hold buffer census

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source $flow_root/flow/lib/flow.tcl
source $flow_root/flow/lib/scan.tcl
set level $::env(CENSUS_LEVEL)
set database $::env(CENSUS_DB)
set report_base $::env(REPORT)
set buffer_list [expr {[info exists ::env(CENSUS_LIST)] ? $::env(CENSUS_LIST) : ""}]
set block_master buffer_partition
set hold_margin 10
set started [clock seconds]

# Check the inputs
switch $level {
  partition {set sdc $flow_root/flow/constraints/partition_func.sdc}
  engine {set sdc $flow_root/flow/constraints/engine_func.sdc}
  default {error "CENSUS_LEVEL must be partition or engine, not $level"}
}
set inputs [list $database $sdc]
if {$level eq "engine"} {
  set views $::env(PARTITION_VIEWS)
  lappend inputs $views/${block_master}_SS.lib $views/${block_master}_FF.lib
}
if {$buffer_list ne ""} {
  lappend inputs $buffer_list
}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    error "$file is missing or empty"
  }
}

# Report progress with the time taken so far
proc progress {text} {
  puts [format "hold census: %s (%d s)" $text [expr {[clock seconds] - $::started}]]
}

# Read both corners' views, as the flow does, and report the fast one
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

# Stop on a database whose nets are not routed, since its extraction
# would time bare pins
set unrouted 0
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr nets
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0.01 * $nets} {
  error "$unrouted of the $nets connected nets of $database have no routed wire"
}
progress "$nets connected nets, $unrouted without a routed wire"

# Extract before the constraints, since the port budgets sit at the mean
# clock arrival of the built tree
extract_parasitics -for_timing -ext_model_file $extraction_rules
set clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
progress [format "extracted, hold WNS at FF %.1f ps" [worst_slack -min -corner FF]]

# Find the hold buffers by the names that repair gives them
set hold_names {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend hold_names [$inst getName]
  }
}

# Keep only the listed ones, where a list is given
if {$buffer_list ne ""} {
  set listed {}
  set handle [open $buffer_list]
  foreach line [split [read $handle] \n] {
    set name [string trim $line]
    if {$name ne "" && ![string match #* $name]} {
      lappend listed $name
    }
  }
  close $handle
  set found [dict create]
  foreach name $hold_names {
    dict set found $name 1
  }
  set hold_names {}
  set strangers {}
  foreach name $listed {
    if {[dict exists $found $name]} {
      lappend hold_names $name
    } else {
      lappend strangers $name
    }
  }
  if {[llength $strangers]} {
    puts "hold census: not hold buffers of $database: [lrange $strangers 0 9]"
  }
  progress "[llength $hold_names] of the [llength $listed] listed instances are hold buffers"
}
if {![llength $hold_names]} {
  error "no hold buffer found in $database[expr {$buffer_list ne "" ? " among the names of $buffer_list" : ""}]"
}
set hold_cells [get_cells $hold_names]
progress "[llength $hold_cells] hold buffers"

# Partition pins by group, the spine edge's first
set pin_groups {
  bcast {bcast_*} write {write_*} read {read_*} sum {sum_*} notice {notice_*} ft {ft_*}
  core_reset {core_reset} clock_enable {clock_enable} scan {scan_*} partition_id {partition_id}
  link {link_*} clk {clk}
}
set spine_groups {bcast write read sum notice ft core_reset clock_enable scan partition_id}
set input_groups [concat $spine_groups link]

# Name the group of a top port
proc top_port_group {name} {
  foreach {group pattern} {link {^(xp|xm|yp|ym|zp|zm)_} axi {^axi_} scan {^scan_}} {
    if {[regexp $pattern $name]} {
      return $group
    }
  }
  return other
}

# Name the group of a partition port
proc pin_group {name} {
  regsub {\[[0-9]+\]$} $name {} base
  foreach {group patterns} $::pin_groups {
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        return $group
      }
    }
  }
  return other
}

# Sort a path's start or end pin by what it belongs to
proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return [expr {[get_property $pin direction] eq "input" ? "input_port" : "output_port"}]
  }
  set master [get_property [get_property $pin instance] ref_name]
  set port [get_property [get_property $pin liberty_port] name]
  if {$master in $::macro_names} {
    return memory
  }
  if {$master eq $::block_master || [string match ${::block_master}_* $master]} {
    return partition
  }
  if {[string match SDFH* $master] && $port eq "SI"} {
    return scan_in
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master]} {
    return register
  }
  if {[string match ICG* $master]} {
    return clock_gate
  }
  return other
}

# Name the gated branch of a flop: its nearest clock gate, or the clock port
proc clock_branch {inst} {
  lassign [signal_source [[$inst findITerm CLK] getNet]] kind source
  if {$kind eq "pin"} {
    return [[$source getInst] getName]
  }
  return $source
}

# Read the early and late arrivals at FF launched by the rising edge of a
# clock, rise then fall. The pin properties take the least and most over
# both corners, so the late one would be SS's.
proc fast_arrivals {pin {clock clk}} {
  with_output_to_variable text {report_arrival -scene FF -digits 3 $pin}
  foreach line [split $text \n] {
    set trimmed [string trim $line]
    if {![string equal -length [string length "($clock ^) "] "($clock ^) " $trimmed]} continue
    if {[regexp {^\(\S+ \^\) r (\S+):(\S+) f (\S+):(\S+)} $trimmed -> rise_early rise_late fall_early fall_late]} {
      return [lmap value [list $rise_early $rise_late $fall_early $fall_late] {
        expr {[string is double -strict $value] ? $value : ""}
      }]
    }
  }
  return {"" "" "" ""}
}

# Take the clocks of a hold path at FF: the launch edge early and late at
# the launching flop, or the data at the input port that starts the path,
# then the capture edge early and late, the reconvergence credit and the
# pin where the two clock paths part. The hold check takes the early launch
# and the late capture.
proc path_clocks {path} {
  set start [get_property $path startpoint]
  set launch_clock [get_name [get_property $path startpoint_clock]]
  set capture_clock [get_name [get_property $path endpoint_clock]]
  switch [pin_kind $start] {
    input_port {
      set launch_branch -
      set launch_early [expr {1e12 * [[lindex [$path points] 0] arrival]}]
      set launch_late $launch_early
    }
    register {
      set flop [get_full_name [get_property $start instance]]
      set launch_branch [clock_branch [$::block findInst $flop]]
      lassign [fast_arrivals [get_pins $flop/CLK] $launch_clock] launch_early launch_late
    }
    default {
      error "the hold path from [get_full_name $start] starts at neither a register nor an input port"
    }
  }
  set capture_pin [get_property $path endpoint_clock_pin]
  set capture_branch [clock_branch [$::block findInst [get_full_name [get_property $capture_pin instance]]]]
  lassign [fast_arrivals $capture_pin $capture_clock] capture_early capture_late
  set arrivals [list $launch_early $launch_late $capture_early $capture_late]
  if {"" in $arrivals} {
    error "no clock arrival at FF for the path from [get_full_name $start]"
  }
  set arrivals [lmap arrival $arrivals {format %.2f $arrival}]
  set credit [expr {0.0 - 1e12 * [$path check_crpr]}]

  # Find the last clock pin that both ends share
  set launch_pins [lreverse [lmap pin [[$path path] pins] {get_full_name $pin}]]
  set capture_pins [lreverse [lmap pin [[$path target_clk_path] pins] {get_full_name $pin}]]
  set split -
  foreach launch_pin $launch_pins capture_pin $capture_pins {
    if {$launch_pin ne $capture_pin} break
    set split $launch_pin
  }
  return [concat $launch_clock $launch_branch [lrange $arrivals 0 1] $capture_clock $capture_branch \
    [lrange $arrivals 2 3] [format %.2f $credit] [list $split]]
}

# Take the worst hold path at FF through a pin, over all path groups
proc worst_hold {pin} {
  set worst ""
  foreach end [find_timing_paths -through $pin -path_delay min -scenes FF -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# Class each buffer by the worst hold path through it, with the first cause
# that applies: spine-edge input, link input, memory pin, scan-in pin, the
# top's own or partition-bound path, then the rest
set census [open $report_base.tsv w]
puts $census [join [list run $level [file normalize $database] [file size $database] extracted FF $hold_margin] \t]
set causes {}
set buffer_endpoint {}
set clocked 0
foreach cell $hold_cells {
  set name [get_full_name $cell]
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set path [worst_hold $input]
  if {$path eq ""} {
    error "no hold path passes $name"
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_kind [pin_kind $start]
  set end_kind [pin_kind $end]
  set start_group [expr {$start_kind eq "input_port" ? [pin_group $start_name] : "-"}]
  set detail -
  if {$level eq "partition" && $start_kind eq "input_port" && $start_group in $spine_groups} {
    set cause a
    set detail $start_group
  } elseif {$level eq "partition" && $start_kind eq "input_port" && $start_group eq "link"} {
    set cause b
    set detail link
  } elseif {$end_kind eq "memory"} {
    set cause c
    set detail [get_property [get_property $end instance] ref_name]
  } elseif {$end_kind eq "scan_in"} {
    set cause d
    set detail from_$start_kind
    if {$start_kind eq "register"} {
      set launch [$block findInst [get_full_name [get_property $start instance]]]
      set capture [$block findInst [get_full_name [get_property $end instance]]]
      set detail [expr {[clock_branch $launch] eq [clock_branch $capture] ? "within_branch" : "across_branches"}]
    }
  } elseif {$level eq "engine" && $start_kind eq "register" && $end_kind eq "register"} {
    set cause e
    set detail top_register_to_register
  } elseif {$level eq "engine" && $end_kind eq "partition"} {
    set cause e
    set detail "into_partition_[pin_group [lindex [split $end_name /] end]]_from_$start_kind"
  } elseif {$level eq "engine" && $start_kind eq "input_port"} {
    set cause f
    set detail [top_port_group $start_name]_input_to_$end_kind
  } else {
    set cause f
    set detail ${start_kind}_to_$end_kind
  }
  dict incr causes $cause
  dict lappend buffer_endpoint $end_name $name
  puts $census [join [list buffer $name [get_property $cell ref_name] [format %.2f [get_property $path slack]] \
    $cause $detail $start_kind $start_name $end_kind $end_name] \t]

  # Record the clocks of scan links and of the top's register paths
  if {$cause eq "d" || $detail eq "top_register_to_register"} {
    puts $census [join [concat skew $name [path_clocks $path]] \t]
    incr clocked
  }
}
progress "clock arrivals recorded for $clocked buffers"
progress "classed: [join [lmap {cause count} [lsort -stride 2 $causes] {list $cause $count}] {, }]"

# Count the chain links by gated branch, and the leaf nets they change
set links {across_branches 0 within_branch 0 across_leaf_nets 0}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set scan_in [$inst findITerm SI]
  if {[$scan_in getNet] eq "NULL"} continue
  lassign [signal_source [$scan_in getNet]] kind source
  if {$kind ne "pin" || ![string match SDFH* [[[$source getInst] getMaster] getName]]} continue
  set launch [$source getInst]
  dict incr links [expr {[clock_branch $launch] eq [clock_branch $inst] ? "within_branch" : "across_branches"}]
  if {[[$launch findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
    dict incr links across_leaf_nets
  }
}
puts $census [join [concat links $links] \t]

# Record the earliest data at each input group of every copy,
# against the early and late clock at the copy's clock pin
if {$level eq "engine"} {
  set copies {}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master eq $block_master || [string match ${block_master}_* $master]} {
      lappend copies [get_full_name $cell]
    }
  }
  if {[llength $copies] != 4} {
    error "expected four copies of $block_master, found [llength $copies]"
  }
  foreach copy [lsort $copies] {
    set all_pins {}
    set timed_pins {}
    set group_pins {}
    lassign [fast_arrivals [get_pins $copy/clk]] clock_early clock_late
    if {$clock_early eq "" || $clock_late eq ""} {
      error "clk reaches no clock pin of $copy"
    }
    set earliest {}
    foreach pin [get_pins -of_objects [get_cells $copy] -filter "direction == input"] {
      set group [pin_group [get_property [get_property $pin liberty_port] name]]
      if {$group ni $input_groups} continue
      lassign [fast_arrivals $pin] rise_early - fall_early -
      set arrivals [concat $rise_early $fall_early]
      dict incr timed_pins $group 0
      dict incr all_pins $group
      if {![llength $arrivals]} continue
      dict incr timed_pins $group
      dict lappend group_pins $group $pin
      set arrival [tcl::mathfunc::min {*}$arrivals]
      if {![dict exists $earliest $group] || $arrival < [lindex [dict get $earliest $group] 0]} {
        dict set earliest $group [list $arrival [get_full_name $pin]]
      }
    }
    foreach group $input_groups {
      if {![dict exists $all_pins $group]} continue
      if {[dict exists $earliest $group]} {
        lassign [dict get $earliest $group] arrival pin
        set buffered 0
        foreach cell [get_fanin -to [dict get $group_pins $group] -only_cells] {
          if {[regexp {^hold[0-9]+$} [get_full_name $cell]]} {
            incr buffered
          }
        }
        puts $census [join [list arrival $copy $group [dict get $all_pins $group] [dict get $timed_pins $group] \
          [format %.2f [expr {$arrival - $clock_early}]] [format %.2f [expr {$arrival - $clock_late}]] $pin $buffered] \t]
      } else {
        puts $census [join [list arrival $copy $group [dict get $all_pins $group] 0 - - - -] \t]
      }
    }
  }
}

# Record the clock at the register that the port budgets start from, and
# the earliest data at each input group under those budgets
if {$level eq "partition"} {
  set reference [lindex [at_mean_arrival clk] end]
  lassign [fast_arrivals $reference] early late
  puts $census [join [list reference [get_full_name $reference] [format %.2f $early] [format %.2f $late]] \t]
  set earliest {}
  foreach port [get_ports -filter "direction == input" *] {
    set group [pin_group [get_full_name $port]]
    if {$group ni $input_groups} continue
    lassign [fast_arrivals $port] rise_early - fall_early -
    set arrivals [concat $rise_early $fall_early]
    if {![llength $arrivals]} continue
    set arrival [tcl::mathfunc::min {*}$arrivals]
    if {![dict exists $earliest $group] || $arrival < [lindex [dict get $earliest $group] 0]} {
      dict set earliest $group [list $arrival [get_full_name $port]]
    }
  }
  dict for {group found} $earliest {
    puts $census [join [list port_arrival $group [format %.2f [lindex $found 0]] [lindex $found 1]] \t]
  }
}

# Take the hold slack of every repaired endpoint in one search
proc endpoint_slacks {endpoints} {
  set slacks {}
  set objects [concat [get_pins -quiet $endpoints] [get_ports -quiet $endpoints]]
  set ends [find_timing_paths -to $objects -path_delay min -scenes FF \
    -group_path_count [expr {[llength $endpoints] + 10}] -endpoint_path_count 1]
  foreach end $ends {
    set name [get_full_name [get_property $end endpoint]]
    if {![dict exists $slacks $name] || [get_property $end slack] < [dict get $slacks $name]} {
      dict set slacks $name [get_property $end slack]
    }
  }
  foreach name $endpoints {
    if {![dict exists $slacks $name]} {
      error "no hold path ends at the repaired endpoint $name"
    }
  }
  return $slacks
}

# Time the repaired endpoints on extracted and estimated wires with their
# buffers, then on estimated wires without them. The buffers are removed by
# name, since remove_buffers without a list takes every buffer, the clock
# tree's too. This session never writes the database.
set endpoints [dict keys $buffer_endpoint]
set extracted [endpoint_slacks $endpoints]
set worst [list [worst_slack -min -corner FF]]
estimate_parasitics -placement
set estimated [endpoint_slacks $endpoints]
lappend worst [worst_slack -min -corner FF]
progress [format "estimated wires with the buffers, hold WNS at FF %.1f ps" [worst_slack -min -corner FF]]
if {![llength $hold_cells] || [llength $hold_cells] != [llength $hold_names]} {
  error "the hold buffer list is not what was found"
}
remove_buffers $hold_cells
set kept [llength [get_cells -quiet $hold_names]]
puts $census [join [list removed [llength $hold_names] [expr {[llength $hold_names] - $kept}]] \t]
estimate_parasitics -placement
set unbuffered [endpoint_slacks $endpoints]
lappend worst [worst_slack -min -corner FF]
puts $census [join [concat worst [lmap slack $worst {format %.2f $slack}]] \t]
progress [format "%d buffers removed, hold WNS at FF %.1f ps on estimated wires" \
  [expr {[llength $hold_names] - $kept}] [worst_slack -min -corner FF]]
foreach name $endpoints {
  puts $census [join [list endpoint $name [llength [dict get $buffer_endpoint $name]] \
    [format %.2f [dict get $extracted $name]] [format %.2f [dict get $estimated $name]] \
    [format %.2f [dict get $unbuffered $name]]] \t]
}
puts $census [join [list done [llength $hold_names] [llength $endpoints] [expr {[clock seconds] - $started}]] \t]
close $census
progress "$report_base.tsv written"
