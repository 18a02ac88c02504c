proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [env_or CORNER ss]
set odb_file [env_or CLOCK_ODB build/flow/4_route.odb]
set report_dir [env_or REPORT_DIR build/flow/reports]
set sdc_file [env_or SDC_FILE constraints/hulun_iboc_func.sdc]
# the insertion delay limit holds at the slow corner
set latency_limit 4.0
set stub_limit 20.0
file mkdir $report_dir

# corner views
# One corner is loaded at a time, with the extraction rules that signoff
# pairs with it.
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corners {
  ss {sky130_fd_sc_hd__ss_100C_1v60.lib max}
  tt {sky130_fd_sc_hd__tt_025C_1v80.lib nom}
  ff {sky130_fd_sc_hd__ff_n40C_1v95.lib min}
}
if {![dict exists $corners $corner]} {
  error "unknown corner $corner"
}
lassign [dict get $corners $corner] cell_lib rc
set sram_lib [lindex [concat [glob -nocomplain build/views/sky130_sram_1kbyte_1rw1r_32x256_8*.lib] \
  [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8*.lib]] 0]
read_liberty $cell_lib_dir/$cell_lib
read_liberty $sram_lib
read_db $odb_file
set ::clock_tree_built 1
read_sdc $sdc_file
extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre
write_spef $report_dir/clock_$corner.spef
read_spef $report_dir/clock_$corner.spef
read_sdc $sdc_file

# insertion delay
# Latest and earliest clock arrival at every register and macro clock pin
# of clk_dsp, with the SDC's derates.
set block [ord::get_db_block]
set pins {}
foreach pin [all_registers -clock clk_dsp -clock_pins] {
  dict set pins [get_full_name $pin] $pin
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach name {clk0 clk1} {
      set pin [sta::find_pin "[sta::get_full_name [sta::find_instance [$inst getName]]]/$name"]
      dict set pins [get_full_name $pin] $pin
    }
  }
}
set pins [dict values $pins]
if {[llength $pins] == 0} {
  error "no clock pins of clk_dsp found"
}
set rows {}
foreach pin $pins {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  lappend rows [list [get_full_name $pin] $late $early]
}
set rows [lsort -real -decreasing -index 1 $rows]
set list_file [open $report_dir/clock_${corner}_pins.txt w]
puts $list_file "# pin latest_ns earliest_ns, corner $corner"
foreach row $rows {
  puts $list_file [format "%s %.3f %.3f" {*}$row]
}
close $list_file

set latest [lindex $rows 0 1]
set earliest [lindex [lsort -real -index 2 $rows] 0 2]
set sum 0.0
foreach row $rows {
  set sum [expr {$sum + [lindex $row 1]}]
}
set report [open $report_dir/clock_$corner.rpt w]
puts $report "corner $corner, [file tail $cell_lib], $rc extraction rules, [file tail $odb_file]"
puts $report [format "clock pins of clk_dsp: %d" [llength $rows]]
puts $report [format "insertion delay latest %.3f ns, earliest %.3f ns, mean of latest %.3f ns" \
  $latest $earliest [expr {$sum / [llength $rows]}]]
puts $report "latest pins:"
foreach row [lrange $rows 0 9] {
  puts $report [format "  %-70s %.3f" [lindex $row 0] [lindex $row 1]]
}

# trunk nets
# The tree is walked from the clock ports through buffers, inverters and clock
# gates. A net of the tree that drives no register or macro clock pin is a
# trunk net. Its wires are read from the database shape by shape: every met4
# and met5 wire must be at twice the layer's minimum width, and wire below
# met4 is allowed only as a stub of at most 20 um for each pin of the net.
proc is_clock_cell {master} {
  regexp {__(clk)?(buf|inv)_|__clkdlybuf|lclkp_} [$master getName]
}
proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[$iterm isInputSignal] && ([$master isBlock] || ([$master isSequential] && ![is_clock_cell $master]))}
}
set tree_nets {}
set work [list [$block findNet clk_dsp] [$block findNet clk_ring]]
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [dict exists $tree_nets [$net getName]]} {
    continue
  }
  dict set tree_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_clock_cell [[$iterm getInst] getMaster]]
        && [[$iterm getMTerm] getName] in {A CLK}} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend work [$out getNet]
        }
      }
    }
  }
}

set failures {}
set trunk_count 0
puts $report ""
puts $report [format "%-44s %-18s %9s %9s %9s %s" net rule met4_um met5_um lower_um widths_um]
dict for {name net} $tree_nets {
  set sinks 0
  set pins 0
  foreach iterm [$net getITerms] {
    incr pins
    if {[is_clock_sink $iterm]} {
      incr sinks
    }
  }
  if {$sinks || [$net getBTerms] ne "" && $pins <= 1} {
    continue
  }
  incr pins [llength [$net getBTerms]]
  incr trunk_count
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend failures "$name is not routed"
    continue
  }
  set rule [$net getNonDefaultRule]
  set rule_name [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
  set length [dict create met4 0.0 met5 0.0 lower 0.0]
  set narrowest {}
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  set dbu [$block getDbUnitsPerMicron]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set long [expr {max([$shape getDX], [$shape getDY]) / double($dbu)}]
    set wide [expr {min([$shape getDX], [$shape getDY]) / double($dbu)}]
    if {$layer in {met4 met5}} {
      dict set length $layer [expr {[dict get $length $layer] + $long}]
      if {$long > 2 * $wide && (![dict exists $narrowest $layer] || $wide < [dict get $narrowest $layer])} {
        dict set narrowest $layer $wide
      }
    } else {
      dict set length lower [expr {[dict get $length lower] + $long}]
    }
  }
  set width_text {}
  dict for {layer wide} $narrowest {
    lappend width_text "$layer=[format %.2f $wide]"
    set minimum [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
    if {$wide < 2 * $minimum - 0.001} {
      lappend failures "$name has $layer at $wide um"
    }
  }
  if {[dict get $length lower] > $stub_limit * $pins} {
    lappend failures [format "%s runs %.1f um below met4 for %d pins" $name [dict get $length lower] $pins]
  }
  puts $report [format "%-44s %-18s %9.1f %9.1f %9.1f %s" $name $rule_name \
    [dict get $length met4] [dict get $length met5] [dict get $length lower] [join $width_text]]
}
puts $report "trunk nets: $trunk_count of [dict size $tree_nets] clock tree nets"

if {$corner eq "ss" && $latest > $latency_limit} {
  lappend failures [format "insertion delay %.3f ns is over %.1f ns" $latest $latency_limit]
}
puts $report ""
if {[llength $failures]} {
  puts $report "CLOCK REPORT FAIL"
  foreach failure $failures {
    puts $report "  $failure"
  }
} else {
  puts $report "CLOCK REPORT PASS"
}
close $report
puts [read [open $report_dir/clock_$corner.rpt]]
if {[llength $failures]} {
  exit 1
}
