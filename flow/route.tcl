source flow/setup.tcl
set ::clock_tree_built 1
load_stage $flow_dir/3_cts.odb

# global route
# met1 and met2 give up most of their tracks to pin access and the rails, so
# the global router sees less of them; the upper layers keep nearly all.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met5 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -congestion_iterations 50 \
  -congestion_report_file $report_dir/4_congestion.rpt -verbose

# timing after global route
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_free -slew_margin 20 -cap_margin 20 -max_wire_length 800
repair_setup -repair_tns 100 -setup_margin 0.1
repair_hold 0.05
repair_design_free -slew_margin 20 -cap_margin 20 -max_wire_length 800
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/4_congestion_repair.rpt

# antennas
# The sram views carry antenna gate area on their inputs, so long nets into
# the macros are repaired here as well.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose

# trunk rule
# Every clock net that drives no register or macro clock pin is a trunk net.
# The rule is given only after global routing, because the global router
# keeps a net with a rule off the clock layers. The router moves every met5
# wire wider than 2.0 um down to met3, so the trunks take the met4 part of the
# grade rule alone and run on met5 at its minimum width; the clock report
# lists this as a miss.
source build/grade/clock_ndr.tcl
set tech [ord::get_db_tech]
set grade_rule [[ord::get_db_block] findNonDefaultRule $clock_trunk_rule]
set met4_rule [$grade_rule getLayerRule [$tech findLayer met4]]
set dbu [$tech getDbUnitsPerMicron]
create_ndr -name clock_trunk_met4 \
  -width [list met4 [expr {[$met4_rule getWidth] / double($dbu)}]] \
  -spacing [list met4 [expr {[$met4_rule getSpacing] / double($dbu)}]]
proc trunk_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([$master isBlock] || [$master isSequential])} {
        set leaf 1
      }
    }
    if {!$leaf} {
      lappend nets $net
    }
  }
  return $nets
}
set trunks [trunk_nets]
foreach net $trunks {
  assign_ndr -ndr clock_trunk_met4 -net [$net getName]
}
puts "trunk rule on [llength $trunks] clock nets"

# detailed route
detailed_route -bottom_routing_layer met1 -top_routing_layer met5 \
  -output_drc $report_dir/4_route_drc.rpt -verbose 1

# repair on the routed design
# Slew and setup move once the real wires are known, so the routed design is
# repaired on extracted parasitics of the slow corner's rules and routed
# again where it changed. The parasitics reach timing through a SPEF.
set slow_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
proc extract_for_timing {} {
  extract_parasitics -ext_model_file $::slow_rules
  write_spef $::flow_dir/4_route.spef
  read_spef $::flow_dir/4_route.spef
}
extract_for_timing
global_route -start_incremental
repair_design_free -slew_margin 10 -cap_margin 10 -max_wire_length 800
repair_setup -repair_tns 100 -setup_margin 0.05
repair_hold 0.05
repair_design_free -slew_margin 10 -cap_margin 10 -max_wire_length 800
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/4_congestion_routed.rpt
detailed_route -bottom_routing_layer met1 -top_routing_layer met5 \
  -output_drc $report_dir/4_route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/4_antenna.rpt

# fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# report
# Timed on extracted parasitics of the slow corner's rules. The SDC is read
# again after extraction, since its port budgets take the mean clock arrival
# at the time they are read.
extract_for_timing
read_constraints
set report $report_dir/4_route.rpt
report_wns -max > $report
report_tns -max >> $report
report_wns -min >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [read [open $report]]

write_stage 4_route
