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

# A net that reaches an sram input from met5 ends in a via4 on the pin's met4,
# which alone breaks the kit's via4 ratio of 6 against the pin's gate area,
# and the repair above does not count via4. Each such pin gets a diode 12 um
# outside the macro edge, beyond the halo.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diodes 0
global_route -start_incremental
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set on_met5 0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] eq "met5"} {
        set on_met5 1
      }
    }
    if {!$on_met5} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set offset [expr {12 * $dbu}]
    set edges [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    set edge [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]]
    switch $edge {
      0 { set x [expr {[$box xMin] - $offset}] }
      1 { set x [expr {[$box xMax] + $offset}] }
      2 { set y [expr {[$box yMin] - $offset}] }
      3 { set y [expr {[$box yMax] + $offset}] }
    }
    set diode [odb::dbInst_create $block $diode_master sram_pin_diode_$diodes]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    incr diodes
  }
}
puts "sram input diodes: $diodes"
global_connect
detailed_placement
global_route -end_incremental
check_placement -verbose

# trunk wiring and detailed route
# The trunk nets are routed first and alone at the grade rule's width, and
# the signals then around them (flow/trunk_wires.tcl).
source flow/trunk_wires.tcl
route_beside_trunks -bottom_routing_layer met1 -top_routing_layer met5 \
  -output_drc $report_dir/4_route_drc.rpt -verbose 1

# repair on the routed design
# Slew, setup and hold move once the real wires are known, so the routed
# design is repaired on extracted parasitics and routed again where it
# changed, until it meets the margins or three rounds have run. Setup is
# timed at ss on the max rules and hold at ff on the min rules, each corner
# through a SPEF of its own. The SDC is read again before the parasitics,
# since its port budgets take the mean clock arrival at the time they are read.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
proc extract_for_timing {} {
  foreach corner {ss ff} rules {max min} {
    extract_parasitics -ext_model_file $::rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $::flow_dir/4_route_$corner.spef
  }
  read_constraints
  foreach corner {ss ff} {
    read_spef -corner $corner $::flow_dir/4_route_$corner.spef
  }
}

# repair rounds
# The repair aims at 0.1 ns of setup slack and 0.05 ns of hold slack, and the
# rounds end once both are at least 0.05 ns and no pin breaks a slew or
# capacitance limit. The sign-off judges slew on the nets of scan_en and
# test_mode too, which the mode constraints hold constant, and on layout L8
# it read 0.76 ns at a test_mode buffer where the flow's own extraction read
# 0.67 ns. Within the rounds the limits are therefore counted with both pins
# free, and the data slew limit stands at 85% of the grade's; the final
# report holds the grade's own.
set grade_text [read [open build/grade/grade.sdc]]
if {![regexp -line {^set_max_transition ([0-9.]+) \[current_design\]$} $grade_text -> data_slew_limit]} {
  error "no data slew limit in build/grade/grade.sdc"
}
proc limit_misses {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set misses [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  return $misses
}
# The tree stage's design repair can leave a register on an input port's
# net beside the port's buffer (run S18: the first stage of the ring reset
# synchronizer on rst_ring_n), and the sign-off wants a buffer between every
# port and its logic. Such a load gets a buffer of its own in each round, and
# the rounds go on until none is left. Scan and test ports, diodes and the
# buffer and inverter trees of the test pins are left as they are.
proc unbuffered_port_loads {} {
  set loads {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"
        || [regexp {^(scan_|test_mode)} [$bterm getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]
          && ![regexp {__(buf|clkbuf|clkdlybuf|dlygate|dlymetal|inv|clkinv|diode)} [[[$iterm getInst] getMaster] getName]]} {
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $loads
}
proc buffer_port_loads {} {
  foreach pin [unbuffered_port_loads] {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [get_pins $pin] -buffer_name port_load
  }
}

set setup_margin 0.1
set hold_margin 0.05
for {set round 1} {$round <= 3} {incr round} {
  extract_for_timing
  set_max_transition [expr {0.85 * $data_slew_limit}] [current_design]
  set setup_slack [sta::worst_slack -max]
  set hold_slack [sta::worst_slack -min]
  lassign [limit_misses] slew_misses cap_misses
  puts [format "routed round %d: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" \
    $round $setup_slack $hold_slack $slew_misses $cap_misses]
  set port_loads [llength [unbuffered_port_loads]]
  puts "routed round $round: $port_loads port loads without a buffer"
  if {$setup_slack >= 0.05 && $hold_slack >= 0.05 && $slew_misses == 0 && $cap_misses == 0 && $port_loads == 0} {
    break
  }
  global_route -start_incremental
  repair_design_free -slew_margin 10 -cap_margin 10 -max_wire_length 800
  repair_setup -repair_tns 100 -setup_margin $setup_margin
  repair_hold $hold_margin
  repair_design_free -slew_margin 10 -cap_margin 10 -max_wire_length 800
  buffer_port_loads
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $report_dir/4_congestion_routed.rpt
  route_beside_trunks -bottom_routing_layer met1 -top_routing_layer met5 \
    -output_drc $report_dir/4_route_drc.rpt -verbose 1
}

# trunk nets that repair left faulty are routed again, and the signals after them
if {[llength [faulty_trunks $trunks]]} {
  close_trunk_nets
  route_beside_trunks -bottom_routing_layer met1 -top_routing_layer met5 \
    -output_drc $report_dir/4_route_drc.rpt -verbose 1
}
check_antennas -report_file $report_dir/4_antenna.rpt

# fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# report
extract_for_timing
set report $report_dir/4_route.rpt
report_wns -max > $report
report_tns -max >> $report
report_wns -min >> $report
report_tns -min >> $report
set channel [open $report a]
puts $channel [format "worst_slack max %.3f" [sta::worst_slack -max]]
puts $channel [format "worst_slack min %.3f" [sta::worst_slack -min]]
close $channel
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# fresh hold
# The grade set-up multiplies every late cell derate by the aging factor of
# 1.05, which on a hold check slows only the capture clock. Dividing it back
# out gives the fresh device.
set grade [open build/grade/grade.sdc]
set derates 0
foreach line [split [read $grade] \n] {
  if {[regexp {^set_timing_derate -late ([0-9.]+) -cell_delay(.*)$} $line -> aged objects]} {
    eval set_timing_derate -late [expr {$aged / 1.05}] -cell_delay $objects
    incr derates
  }
}
close $grade
if {$derates == 0} {
  error "no late cell derate in build/grade/grade.sdc"
}
set channel [open $report a]
puts $channel [format "worst_slack min_fresh %.3f" [sta::worst_slack -min]]
close $channel
puts [read [open $report]]

write_stage 4_route
