# gatesyn tools/synth_units.tcl OUTPUT_FOLDER THREADS SDC RTL_FILES..
set report_units 1
source [file join [file dirname [info script]] synth.tcl]
