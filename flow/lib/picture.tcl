# Layout picture from a DEF

source [file join [file dirname [info script]] .. platform.tcl]
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs $::env(BLOCK_LEFS)] {
  read_lef $file
}
read_def $::env(DEF)
save_image -width 1200 $::env(PNG)
