proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [env_or CORNER ss]
set flow_dir [env_or FLOW_DIR build/flow]
set odb_file [env_or CLOCK_ODB $flow_dir/4_route.odb]
set report_dir [env_or REPORT_DIR $flow_dir/reports]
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
# A database read back from a DEF holds the tech LEF's resistances, which give
# no via resistance, so the platform's values are set again. This must follow
# read_liberty, whose units set_layer_rc takes.
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre
write_spef $report_dir/clock_$corner.spef
read_spef $report_dir/clock_$corner.spef
read_sdc $sdc_file

# insertion delay
# Latest and earliest clock arrival at every register and macro clock pin
# of both clocks, with the SDC's derates. Each pin is listed with its kind:
# gated (behind a clock gate copy), free (behind a leaf buffer) or macro,
# and whether its register starts or ends a path at a port.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(clk_|rst_|scan_|test_mode)}]
set port_registers {}
foreach path [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  dict set port_registers [regsub {/[^/]+$} [get_full_name [get_property $path endpoint]] {}] 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  dict set port_registers [regsub {/[^/]+$} [get_full_name [get_property $path startpoint]] {}] 1
}
if {[dict size $port_registers] == 0} {
  error "no registers on port paths found"
}
set figures {}
set rows {}
foreach clock {clk_dsp clk_ring} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set pins [get_full_name $pin] $pin
  }
  # the macros all run on clk_dsp
  if {$clock eq "clk_dsp"} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        foreach name {clk0 clk1} {
          set pin [sta::find_pin "[sta::get_full_name [sta::find_instance [$inst getName]]]/$name"]
          dict set pins [get_full_name $pin] $pin
        }
      }
    }
  }
  if {[dict size $pins] == 0} {
    error "no clock pins of $clock found"
  }
  dict for {name pin} $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $late] || ![string is double -strict $early] || ![string is double -strict $slew]} {
      error "no clock arrival or slew at $name"
    }
    set inst_name [regsub {/[^/]+$} $name {}]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "no instance $inst_name in the database"
    }
    set kind free
    if {[[$inst getMaster] isBlock]} {
      set kind macro
    } else {
      foreach iterm [[[$inst findITerm [lindex [split $name /] end]] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match *lclkp* [[[$iterm getInst] getMaster] getName]]} {
          set kind gated
        }
      }
    }
    set at_port [dict exists $port_registers $inst_name]
    lappend rows [list $name $clock $late $early $slew $kind $at_port]
  }
}
set rows [lsort -real -decreasing -index 2 $rows]
set list_file [open $report_dir/clock_${corner}_pins.txt w]
puts $list_file "# corner $corner: clock pin, clock, latest and earliest arrival (ns), slew (ns), kind, register on a port path"
foreach row $rows {
  puts $list_file [format "%s %s %.3f %.3f %.3f %s %s" {*}$row]
}
close $list_file

proc clock_figures {rows clock} {
  set latest 0.0
  set earliest 1e9
  set slew 0.0
  set sums {}
  foreach row $rows {
    lassign $row name row_clock late early pin_slew kind at_port
    if {$row_clock ne $clock} {
      continue
    }
    set latest [expr {max($latest, $late)}]
    set earliest [expr {min($earliest, $early)}]
    set slew [expr {max($slew, $pin_slew)}]
    foreach group [list all $kind] {
      dict incr sums ${group}_count
      dict set sums ${group}_sum [expr {([dict exists $sums ${group}_sum] ? [dict get $sums ${group}_sum] : 0.0) + $late}]
    }
  }
  set mean [expr {[dict get $sums all_sum] / [dict get $sums all_count]}]
  set port_spread 0.0
  set port_count 0
  foreach row $rows {
    lassign $row name row_clock late early pin_slew kind at_port
    if {$row_clock eq $clock && $at_port} {
      incr port_count
      set port_spread [expr {max($port_spread, abs($late - $mean))}]
    }
  }
  set means {}
  foreach group {gated free macro} {
    if {[dict exists $sums ${group}_count]} {
      lappend means $group [expr {[dict get $sums ${group}_sum] / [dict get $sums ${group}_count]}] [dict get $sums ${group}_count]
    }
  }
  return [list [dict get $sums all_count] $latest $earliest $mean $slew $port_count $port_spread $means]
}

set report [open $report_dir/clock_$corner.rpt w]
puts $report "corner $corner, [file tail $cell_lib], $rc extraction rules, [file tail $odb_file]"
set failures {}
foreach clock {clk_dsp clk_ring} {
  lassign [clock_figures $rows $clock] count latest earliest mean slew port_count port_spread means
  puts $report [format "%s: %d clock pins, insertion delay latest %.3f ns, earliest %.3f ns, mean of latest %.3f ns" \
    $clock $count $latest $earliest $mean]
  foreach {group group_mean group_count} $means {
    puts $report [format "  %-6s %5d pins, mean of latest %.3f ns" $group $group_count $group_mean]
  }
  puts $report [format "  registers on port paths: %d, farthest %.3f ns from the mean; clock pin slew at most %.3f ns" \
    $port_count $port_spread $slew]
  if {$corner eq "ss" && $latest > $latency_limit} {
    lappend failures [format "%s insertion delay %.3f ns is over %.1f ns" $clock $latest $latency_limit]
  }
}
puts $report "  (port registers and clock slew are figures only here; the sign-off's clocks and electrical checks judge them)"
puts $report "latest pins:"
foreach row [lrange $rows 0 9] {
  puts $report [format "  %-70s %.3f" [lindex $row 0] [lindex $row 2]]
}

# trunk nets
# The tree is walked from the clock ports through buffers, inverters and clock
# gates. A net of the tree that drives no register or macro clock pin is a
# trunk net, the port nets among them. Its met4 and met5 wires and via
# enclosures are merged net by net and layer by layer, and the narrowest width
# of the merged shape must be at least twice the layer's minimum width
# (scripts/trunk_widths.py); wire below met4 is allowed only as a stub of at
# most 20 um for each pin of the net.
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

# via enclosures on met4 and met5
proc via_boxes {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  set boxes [$via getBoxes]
  set x0 1e18
  set y0 1e18
  foreach box $boxes {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
  }
  set dx [expr {[$shape xMin] - $x0}]
  set dy [expr {[$shape yMin] - $y0}]
  set out {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in {met4 met5}} {
      lappend out [list [$layer getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
  }
  return $out
}

set shapes_file $report_dir/clock_${corner}_trunk_shapes.txt
set shapes_out [open $shapes_file w]
set trunk_rows {}
dict for {name net} $tree_nets {
  set sinks 0
  set pins 0
  foreach iterm [$net getITerms] {
    incr pins
    if {[is_clock_sink $iterm]} {
      incr sinks
    }
  }
  incr pins [llength [$net getBTerms]]
  if {$sinks || $pins <= 1} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend failures "$name is not routed"
    continue
  }
  set rule [$net getNonDefaultRule]
  set rule_name [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
  set length [dict create met4 0.0 met5 0.0 lower 0.0]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      foreach box [via_boxes $shape] {
        puts $shapes_out "$name [join $box]"
      }
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set long [expr {max([$shape getDX], [$shape getDY]) / double($dbu)}]
    if {$layer in {met4 met5}} {
      dict set length $layer [expr {[dict get $length $layer] + $long}]
      puts $shapes_out "$name $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    } else {
      dict set length lower [expr {[dict get $length lower] + $long}]
    }
  }
  lappend trunk_rows [list $name $rule_name $pins [dict get $length met4] [dict get $length met5] [dict get $length lower]]
}
close $shapes_out

set widths_file $report_dir/clock_${corner}_trunk_widths.txt
file delete $widths_file
exec klayout -zz -r scripts/trunk_widths.py -rd shapes_file=$shapes_file -rd out_file=$widths_file
set widths {}
set width_file [open $widths_file]
foreach line [split [string trim [read $width_file]] \n] {
  if {[llength $line] != 3} {
    error "cannot read '$line' in $widths_file"
  }
  lassign $line name layer wide
  dict set widths $name $layer $wide
}
close $width_file

puts $report ""
puts $report [format "%-44s %-20s %4s %9s %9s %9s %9s %9s" net rule pins met4_um met5_um lower_um met4_w_um met5_w_um]
foreach row $trunk_rows {
  lassign $row name rule_name pins met4 met5 lower
  set width_text {}
  foreach layer {met4 met5} {
    set minimum [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
    if {![dict exists $widths $name $layer]} {
      if {[set $layer] > 0} {
        error "no width of $name on $layer in $widths_file"
      }
      lappend width_text -
      continue
    }
    set wide [dict get $widths $name $layer]
    if {$wide eq "none"} {
      lappend width_text wide
      continue
    }
    set wide [expr {$wide / double($dbu)}]
    lappend width_text [format %.2f $wide]
    if {$wide < 2 * $minimum - 0.0005} {
      lappend failures [format "%s has %s at %.2f um" $name $layer $wide]
    }
  }
  if {$lower > $stub_limit * $pins} {
    lappend failures [format "%s runs %.1f um below met4 for %d pins" $name $lower $pins]
  }
  puts $report [format "%-44s %-20s %4d %9.1f %9.1f %9.1f %9s %9s" $name $rule_name $pins $met4 $met5 $lower {*}$width_text]
}
puts $report "trunk nets: [llength $trunk_rows] of [dict size $tree_nets] clock tree nets"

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
