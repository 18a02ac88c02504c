source flow/setup.tcl
set eco_dir [env_or ECO_DIR build/eco]

# database and netlist of the changed layout
read_timing_views
read_physical_views
read_def $eco_dir/5_final.def
# The DEF holds no resistance and the tech LEF no via resistance, so the
# platform's values go into the database as in every flow stage.
source $::platform/setRC.tcl
write_db $eco_dir/5_final.odb
write_verilog $eco_dir/5_final.v
set block [ord::get_db_block]

set changed {}
set file [open $eco_dir/eco_nets.txt]
foreach line [split [read $file] \n] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 5} {
    lappend changed $words
  }
}
close $file

# router checks
# The whole layout is checked, and a violation counts against a changed net
# when the report names that net among its sources.
set antennas [check_antennas -report_file $eco_dir/eco_antenna.rpt]
set_layers
suppress_message DRT 9828
detailed_route -check_only -bottom_routing_layer met1 -top_routing_layer met5 \
  -output_drc $eco_dir/eco_drc.rpt -verbose 0
unsuppress_message DRT 9828
set drc [dict create]
set total 0
set file [open $eco_dir/eco_drc.rpt]
foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $file]] {
  incr total
  foreach source $sources {
    if {[string match net:* $source]} {
      dict incr drc [string map {\\ ""} [string range $source 4 end]]
    }
  }
}
close $file

# timing
# Setup at ss on the max rules and hold at ff on the min rules, as in the
# routing stage, with the SDC read again after the parasitics for the port
# budgets. The extraction refuses a layout with shorts, which is then
# reported as untimed.
set ::clock_tree_built 1
read_constraints
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set extraction [catch {
  foreach corner {ss ff} rules {max min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $eco_dir/eco_$corner.spef
  }
} extraction_error]
if {!$extraction} {
  read_constraints
  foreach corner {ss ff} {
    read_spef -corner $corner $eco_dir/eco_$corner.spef
  }
  set setup_slack [sta::worst_slack -max]
  set hold_slack [sta::worst_slack -min]
  set slew_misses [sta::max_slew_violation_count]
  set cap_misses [sta::max_capacitance_violation_count]
}

proc driver_slack {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      return [list [get_property $pin slack_max] [get_property $pin slack_min]]
    }
  }
  return {- -}
}

set report [open $eco_dir/eco_check.txt w]
puts $report [format "%-32s %-7s %5s %5s %8s %8s %5s %4s %7s %8s %8s" net kind pins0 pins wire0_um wire_um vias drc antenna setup_ns hold_ns]
set faults 0
foreach line $changed {
  lassign $line name kind pins_before pins_after length_before
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $report "$name: missing from the changed layout"
    incr faults
    continue
  }
  set length 0.0
  set vias 0
  if {[$net getWire] ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        incr vias
      }
    }
    set length [expr {[[$net getWire] getLength] / 1000.0}]
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts $report "$name: not routed"
    incr faults
  }
  set key [string map {\\ ""} $name]
  set violations [expr {[dict exists $drc $key] ? [dict get $drc $key] : 0}]
  set antenna [check_antennas -net $name]
  incr faults [expr {$violations + $antenna}]
  set setup -
  set hold -
  if {!$extraction} {
    lassign [driver_slack $net] setup hold
  }
  foreach value {setup hold} {
    if {[string is double -strict [set $value]] && abs([set $value]) < 1e6} {
      set $value [format %.3f [set $value]]
    } else {
      set $value -
    }
  }
  puts $report [format "%-32s %-7s %5d %5d %8.1f %8.1f %5d %4d %7d %8s %8s" $name $kind $pins_before $pins_after \
    $length_before $length $vias $violations $antenna $setup $hold]
}
set file [open $eco_dir/eco_base_checks.txt]
lassign [read $file] base_total base_antennas
close $file
puts $report "router check of the whole layout: $total violations, $antennas antenna violations (base: $base_total, $base_antennas)"
puts $report "violations on changed nets: $faults"
if {$total > $base_total || $antennas > $base_antennas} {
  puts $report "the changed layout has more router violations than the base"
  incr faults
}
if {$extraction} {
  puts $report "timing of the changed layout not run: the extraction stopped ($extraction_error)"
  incr faults
} else {
  puts $report [format "timing of the changed layout: setup %.3f ns at ss, hold %.3f ns at ff, %d slew and %d capacitance violations" \
    $setup_slack $hold_slack $slew_misses $cap_misses]
  if {$setup_slack < 0 || $hold_slack < 0 || $slew_misses || $cap_misses} {
    puts $report "the changed layout misses timing"
    incr faults
  }
}
puts $report "ECO ROUTE CHECK [expr {$faults ? "FAIL" : "PASS"}]"
close $report
puts [read [open $eco_dir/eco_check.txt]]
if {$faults} {
  exit 1
}
