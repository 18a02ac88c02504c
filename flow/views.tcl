source flow/setup.tcl
set ::clock_tree_built 1
set corner [env_or CORNER ss]
set view_dir_out [env_or HANDOFF_DIR build/handoff]
file mkdir $view_dir_out

# one corner per session
# With several corners loaded, a timing model takes the slow corner's clock to output at the fast one.
array set corner_lib {
  ss sky130_fd_sc_hd__ss_100C_1v60
  tt sky130_fd_sc_hd__tt_025C_1v80
  ff sky130_fd_sc_hd__ff_n40C_1v95
}
read_liberty $cell_lib_dir/$corner_lib($corner).lib
read_liberty $sram_lib
read_db $flow_dir/5_final.odb
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir_out/hulun_iboc_$corner.spef

# timing model and abstract
write_timing_model -library_name hulun_iboc_$corner $view_dir_out/hulun_iboc_$corner.lib
if {$corner eq "tt"} {
  write_abstract_lef -bloat_occupied_layers $view_dir_out/hulun_iboc.lef
  write_verilog $view_dir_out/hulun_iboc.v
  file copy -force $flow_dir/5_final.gds $view_dir_out/hulun_iboc.gds
}
