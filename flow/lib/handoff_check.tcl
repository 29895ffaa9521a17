# Read-back of one level's hand-off views

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source $flow_root/flow/lib/flow.tcl
source $flow_root/flow/lib/handoff_wires.tcl
set design $::env(DESIGN)
set folder $::env(HANDOFF)
set blocks [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}]
set corners {SS TT FF}
set modes {func shift}

# Note a fault and go on, so that one run names every fault
set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "handoff check: FAULT $text"
}

# Run a step, and note its error as a fault
proc step {name script} {
  if {[catch {uplevel 1 $script} message]} {
    fault "$name: [lindex [split $message \n] 0]"
    return 0
  }
  return 1
}

# Take a view only if it is there
proc view {name} {
  set file $::folder/$name
  if {![file exists $file]} {
    fault "$name is missing"
    return ""
  }
  if {[file size $file] == 0} {
    fault "$name is empty"
    return ""
  }
  return $file
}

# Signal pins of a LEF master or of the linked design, as name and direction
proc master_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
  return $pins
}

proc design_pins {} {
  set pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    dict set pins [$bterm getName] [string tolower [$bterm getIoType]]
  }
  return $pins
}

# The reader groups a model's bit pins into buses too; take the bits alone
proc liberty_pins {library cell} {
  set pins {}
  foreach pin [get_lib_pins -quiet $library/$cell/*] {
    if {[$pin is_bus] || [$pin is_bundle]} continue
    dict set pins [get_name $pin] [get_property $pin direction]
  }
  return $pins
}

# Compare two pin lists by name and direction
proc compare_pins {what expected found} {
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $expected {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[dict get $found $name] ne $direction} {
      lappend turned $name
    }
  }
  foreach name [dict keys $found] {
    if {![dict exists $expected $name]} {
      lappend extra $name
    }
  }
  foreach {list text} [list $missing "lacks" $extra "has extra" $turned "turns the direction of"] {
    if {[llength $list]} {
      fault "$what $text [llength $list] pins, such as [lindex $list 0]"
    }
  }
  if {![llength $missing] && ![llength $extra] && ![llength $turned]} {
    puts "handoff check: $what has the [dict size $expected] signal pins, same directions"
  }
}

# Read a Liberty file and name the library that it added
proc read_model {file} {
  set before [lmap library [get_libs -quiet *] {get_name $library}]
  read_liberty $file
  set added {}
  foreach library [get_libs -quiet *] {
    if {[get_name $library] ni $before} {
      lappend added [get_name $library]
    }
  }
  if {[llength $added] != 1} {
    error "[file tail $file] added [llength $added] libraries"
  }
  return [lindex $added 0]
}

puts "handoff check: $design in $folder, blocks: [expr {[llength $blocks] ? $blocks : "none"}]"

# Find every view, and note each that is missing
set netlist [view $design.v]
set spef [view $design.spef]
set lef [view $design.lef]
foreach corner $corners {
  set model($corner) [view ${design}_$corner.lib]
}
foreach mode $modes {
  set sdc($mode) [view ${design}_$mode.sdc]
}
foreach block $blocks {
  set block_lef($block) [view $block.lef]
  foreach corner $corners {
    set block_model($block,$corner) [view ${block}_$corner.lib]
  }
}

# Read the kit's physical views and the blocks' abstracts
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
foreach block $blocks {
  if {$block_lef($block) ne ""} {
    step "$block.lef" {read_lef $block_lef($block)}
  }
}

# Read a block's models of some corners, each compared with its abstract
proc read_block_models {block corners} {
  set libraries {}
  foreach corner $corners {
    set file $::block_model($block,$corner)
    if {$file eq ""} continue
    if {![step "[file tail $file]" {set library [read_model $file]}]} continue
    lappend libraries $library
    if {![llength [get_lib_cells -quiet $library/$block]]} {
      fault "[file tail $file] has no cell $block"
    } elseif {[dict exists $::lef_masters $block]} {
      compare_pins "[file tail $file] against $block.lef" [dict get $::lef_masters $block] \
        [liberty_pins $library $block]
    }
  }
  return $libraries
}

# Read the kit's slow corner and the blocks' slow models, and note their
# libraries, since the netlist is linked and timed at SS alone
read_libraries SS
set slow_libraries [lmap library [get_libs -quiet *] {get_name $library}]
set lef_masters {}
foreach block $blocks {
  set master [[ord::get_db] findMaster $block]
  if {$master eq "NULL"} {
    fault "$block.lef has no macro $block"
  } else {
    dict set lef_masters $block [master_pins $master]
  }
  lappend slow_libraries {*}[read_block_models $block SS]
}

# Link the netlist against the LEF masters and the slow corner
if {$netlist eq "" || ![step "link $design.v" {read_verilog $netlist; link_design $design}]} {
  fault "$design.v is not linked, so nothing more can be read"
  error "handoff check: $design: [llength $faults] faults"
}

# Every instance needs a master, and a model at SS unless the master is
# physical only. A model of another corner would link it too, and hide the gap.
set block [ord::get_db_block]
set physical_only {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}
set counts {}
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
set unlinked {}
set instances 0
dict for {name count} $counts {
  incr instances $count
  set master [[ord::get_db] findMaster $name]
  if {[$master getType] in $physical_only} continue
  set found 0
  foreach library $slow_libraries {
    if {[llength [get_lib_cells -quiet $library/$name]]} {
      set found 1
      break
    }
  }
  if {!$found} {
    lappend unlinked "$name ($count)"
  }
}
set netlist_instances [llength [get_cells -quiet *]]
if {$netlist_instances != $instances} {
  fault "$design.v holds $netlist_instances instances, of which $instances are linked to a LEF master"
}
if {[llength $unlinked]} {
  fault "[llength $unlinked] masters of $design.v have no Liberty cell at SS: [join [lrange $unlinked 0 4] {, }]"
}
puts "handoff check: $design.v linked, $instances instances of [dict size $counts] masters"

# Read the wires, and fault each loaded net without them
if {$spef ne "" && [step "$design.spef" {read_spef $spef}]} {
  with_output_to_variable annotation {report_parasitic_annotation}
  puts [string trim $annotation]
  if {![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
    fault "the annotation report of $design.spef has no count of partly annotated drivers"
  } elseif {$partial} {
    fault "$partial drivers of $design.spef have parasitics only in part"
  }
  set bare [loaded_bare_drivers]
  if {[llength $bare]} {
    fault "[llength $bare] loaded nets have no parasitics in $design.spef, such as [lindex $bare 0]"
  } else {
    puts "handoff check: every loaded net of $design.v has parasitics in $design.spef"
  }
}

# Read the functional constraints and time them at SS, then the other modes
# in a mode of their own. Setting a mode renames the first one, so only the
# functional mode is timed here.
foreach mode $modes {
  if {$sdc($mode) eq ""} continue
  if {$mode ne "func"} {
    set_mode $mode
  }
  if {![step "${design}_$mode.sdc" {read_constraints $sdc($mode)}]} continue
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  if {![llength $clocks]} {
    fault "${design}_$mode.sdc defines no clock"
  } elseif {$mode eq "func"} {
    puts [format "handoff check: %s mode read, clocks %s, setup %.1f ps, hold %.1f ps at SS (a reading, not a limit)" \
      $mode [join $clocks ,] [worst_slack -max] [worst_slack -min]]
  } else {
    puts "handoff check: $mode mode read, clocks [join $clocks ,]"
  }
}

# Read the blocks' other corners, and the level's own abstract and models,
# each compared with its ports. They come after the timing, which they would
# otherwise mix with other corners.
foreach block $blocks {
  read_block_models $block {TT FF}
}
set ports [design_pins]
if {$lef ne "" && [step "$design.lef" {read_lef $lef}]} {
  set master ""
  foreach library [[ord::get_db] getLibs] {
    set found [$library findMaster $design]
    if {$found ne "NULL"} {
      set master $found
    }
  }
  if {$master eq ""} {
    fault "$design.lef has no macro $design"
  } else {
    compare_pins "$design.lef" $ports [master_pins $master]
  }
}
foreach corner $corners {
  set file $model($corner)
  if {$file eq ""} continue
  if {![step "[file tail $file]" {set library [read_model $file]}]} continue
  if {![llength [get_lib_cells -quiet $library/$design]]} {
    fault "[file tail $file] has no cell $design"
  } else {
    compare_pins "[file tail $file]" $ports [liberty_pins $library $design]
  }
}

if {[llength $faults]} {
  error "handoff check: FAIL $design, [llength $faults] faults"
}
puts "handoff check: PASS $design"
