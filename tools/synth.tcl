# Synthesis of one level

# Read the words: name=value settings, then the RTL files
set settings [dict create blackbox {} block_lib {} block_lef {}]
set rtl_files {}
foreach word $argv {
  if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
    dict set settings $key $value
  } else {
    lappend rtl_files $word
  }
}
set top [dict get $settings top]
set out [dict get $settings out]
set sdc [dict get $settings sdc]
set flow_root [file normalize [file join [file dirname [info script]] ..]]
source $flow_root/flow/platform.tcl
source $flow_root/flow/[dict get $settings level]/settings.tcl
file mkdir $out

set_thread_count 4

# Read the slow corner, standard cells first for the units
read_liberty {*}$lib_files(SS)
read_liberty {*}$macro_libs
if {[dict get $settings block_lib] ne ""} {
  read_liberty [dict get $settings block_lib]
}
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs
if {[dict get $settings block_lef] ne ""} {
  read_lef [dict get $settings block_lef]
}
flow_source $rc_file

# Choose the cells
set_dont_use $dont_use_cells
set_tie_cells -low [lrange $tie_cells 2 3] -high [lrange $tie_cells 0 1]

# Keep every register of the RTL, by name and polarity, for the equivalence check
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
set blackboxes {}
foreach module [dict get $settings blackbox] {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# Keep the clock gates of the RTL, some of which are always enabled, and the
# reset synchronizers' bypass cells
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ AOI22*" *]

# Keep the nets that the settings name, so that no logic is merged across them
if {[llength $kept_nets]} {
  set_dont_touch [get_nets $kept_nets]
}

synthesize -stages $out/stages

# Report
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_memories > $out/memories.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
puts "synthesis of $top written to $out/$top.v"
