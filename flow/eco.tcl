source flow/setup.tcl
set ::clock_tree_built 1
load_stage $flow_dir/5_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set slow_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
proc extract_for_timing {} {
  extract_parasitics -ext_model_file $::slow_rules
  write_spef $::flow_dir/6_eco.spef
  read_spef $::flow_dir/6_eco.spef
  read_constraints
}
extract_for_timing

# sample port registers
# They stand beside the clock root and take the clock about 0.75 ns before
# the mean arrival at the port registers. Each leaf net that clocks them gets
# a clock delay buffer in front of those registers alone, to move them toward
# the mean.
proc registers_behind {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      lappend found $clock
    } elseif {$depth > 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[registers_behind [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}
set port_registers {}
foreach bterm [$block getBTerms] {
  if {![string match bb* [$bterm getName]] || [$bterm getNet] eq "NULL"} { continue }
  foreach clock [registers_behind [$bterm getNet] 4] {
    if {[lsearch -exact $port_registers $clock] < 0} {
      lappend port_registers $clock
    }
  }
}
array set by_net {}
foreach clock $port_registers {
  lappend by_net([[$clock getNet] getName]) "[[$clock getInst] getName]/CLK"
}
set added 0
foreach net [lsort [array names by_net]] {
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s25_2 -load_pins $by_net($net) \
    -buffer_name eco_port_clock -net_name eco_port_clock
  incr added
}
puts "eco: [llength $port_registers] sample port registers behind $added new clock buffers"

# legalize, repair hold on the moved registers, route again
remove_fillers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -start_incremental
repair_setup -repair_tns 100 -setup_margin 0.1
repair_hold 0.05
repair_design_free -slew_margin 10 -cap_margin 10 -max_wire_length 800
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer met5 \
  -output_drc $report_dir/6_eco_drc.rpt -verbose 1
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# report and views
extract_for_timing
report_worst_slack -max
report_worst_slack -min
write_db $flow_dir/6_eco.odb
write_def $flow_dir/6_eco.def
write_verilog $flow_dir/6_eco.v
