proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_name sky130_sram_1kbyte_1rw1r_32x256_8
# the level: its top and floorplan description
set level [env_or LEVEL hulun_iboc]
source flow/levels/$level.tcl
set netlist [env_or NETLIST build/synth/$level_top.v]
set sdc_file [env_or SDC_FILE constraints/hulun_iboc_func.sdc]
set flow_dir [env_or FLOW_DIR build/flow]
set report_dir $flow_dir/reports
file mkdir $flow_dir $report_dir
set_thread_count [env_or THREADS 8]

# sram views
# The run-time copies in build/views drop the 0.04 ns input slew limit and add
# antenna gate area to the inputs; the kit's files stand in until they exist.
set view_dir [env_or VIEW_DIR build/views]
set kit_sram $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_lef [lindex [concat [glob -nocomplain $view_dir/$sram_name*.lef] \
  $kit_sram/lef/$sram_name.lef] 0]
set sram_lib [lindex [concat [glob -nocomplain $view_dir/$sram_name*.lib] \
  [glob $kit_sram/lib/$sram_name*.lib]] 0]

# The run-time copy of the cell LEF leaves out the li1 pin ports whose mcon
# only the GDS holds (scripts/cell_lef.py).
set cell_lef [lindex [concat [glob -nocomplain $view_dir/sky130_fd_sc_hd_merged.lef] \
  $platform/lef/sky130_fd_sc_hd_merged.lef] 0]

proc read_physical_views {} {
  read_lef $::platform/lef/sky130_fd_sc_hd.tlef
  read_lef $::cell_lef
  read_lef $::sram_lef
}

# corners
# Setup is repaired at ss and hold at ff. The sram has a typical view only,
# which serves both corners.
proc read_timing_views {} {
  define_corners ss ff
  read_liberty -corner ss $::cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
  read_liberty -corner ff $::cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
  read_liberty -corner ss $::sram_lib
  read_liberty -corner ff $::sram_lib
  set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*}
}

proc read_constraints {} {
  read_sdc $::sdc_file
  source $::platform/setRC.tcl
}

# test pins in repair
# The mode SDC holds scan_en and test_mode at 0, and repair leaves a constant
# net alone. Design repair therefore runs with both free, so that both get
# buffer trees. Hold repair runs a second time with scan_en at 1, so that the
# shift path from each flop to the next scan input meets hold too, and setup
# repair a second time with test_mode at 1, so that the resets that bypass
# their synchronizers in shift reach every flop within their bound.
proc repair_design_free {args} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design {*}$args
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin
  set_case_analysis 1 [get_ports scan_en]
  repair_timing -hold -hold_margin $margin
  set_case_analysis 0 [get_ports scan_en]
}

proc repair_setup {args} {
  repair_timing -setup {*}$args
  set_case_analysis 1 [get_ports test_mode]
  repair_timing -setup {*}$args
  set_case_analysis 0 [get_ports test_mode]
}

# routing layers
# The clock range binds only the nets above the leaf buffers, and leaf nets
# take the signal range.
proc set_layers {} {
  set_routing_layers -signal met1-met5 -clock met4-met5
}

proc load_stage {odb} {
  read_timing_views
  read_db $odb
  read_constraints
  set_layers
}

proc write_stage {name} {
  write_db $::flow_dir/$name.odb
}
