source flow/setup.tcl
set corner [env_or CORNER ss]
set handoff_dir [env_or HANDOFF_DIR build/handoff]
set view_sdc [env_or VIEW_SDC $handoff_dir/work/sdc/constraints/${level_top}_func.sdc]
file mkdir $handoff_dir/work

# one corner per session
# With several corners loaded, a timing model takes the slow corner's clock to output at the fast one.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corners {
  ss {sky130_fd_sc_hd__ss_100C_1v60 max}
  tt {sky130_fd_sc_hd__tt_025C_1v80 nom}
  ff {sky130_fd_sc_hd__ff_n40C_1v95 min}
}
if {![dict exists $corners $corner]} {
  error "unknown corner $corner"
}
lassign [dict get $corners $corner] cell_lib rc
read_liberty $cell_lib_dir/$cell_lib.lib
read_liberty $sram_lib
read_db $flow_dir/5_final.odb
set ::clock_tree_built 1
read_sdc $view_sdc

# parasitics
# The timer sees the extracted wires only once the SPEF is read back, and the port
# budgets follow the mean clock arrival, so the constraints are read again after it.
extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre
write_spef $handoff_dir/${level_top}_$corner.spef
read_spef $handoff_dir/${level_top}_$corner.spef
read_sdc $view_sdc

# timing model
# scripts/views_liberty.tcl adds the derates that the model leaves out, and the read-back
# compares the model's output arrivals with those of the flat design.
write_timing_model -library_name ${level_top}_$corner $handoff_dir/work/${level_top}_$corner.model.lib
set arrivals [open $handoff_dir/work/arrivals_$corner.txt w]
puts $arrivals "# port late_rise late_fall early_rise early_fall (ns), flat design at $corner"
foreach port [get_ports -filter "direction == output"] {
  set row [list [get_name $port]]
  foreach delay {max min} {
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_to $port -path_delay $delay]
      lappend row [expr {[llength $ends] ? [format %.5f [get_property [lindex $ends 0] arrival]] : "-"}]
    }
  }
  puts $arrivals [join $row]
}
close $arrivals

# abstract
# The pins come out in database order; scripts/views_lef.tcl puts them in port table order.
if {$corner eq "tt"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/work/$level_top.abstract.lef
}
puts "views_$corner: parasitics, timing model and the flat output arrivals written to $handoff_dir"
