# Layout picture from a DEF

source [file join [file dirname [info script]] .. platform.tcl]
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs $::env(BLOCK_LEFS)] {
  read_lef $file
}
read_def $::env(DEF)
set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width $::env(PNG)
