# Liberty files of one corner, standard cells then memories, for make

source [file join [file dirname [info script]] .. flow platform.tcl]
puts [join [concat $lib_files([lindex $argv 0]) $macro_libs]]
