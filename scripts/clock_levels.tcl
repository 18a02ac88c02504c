# Level figures of the clk_dsp tree at one corner, for the level budget in
# the floorplan document.
# For every cell of the tree, its level delay is the latest arrival at the
# inputs of its loads (clock pins of registers and macros for a leaf cell)
# less the arrival at its own input, so that it holds the cell and the wire
# that it drives. The report lists for each level the number of cells, the
# largest load capacitance, the largest level delay and the largest slew at
# the loads, then the levels of the path to the latest clock pin.
# It reads the SPEF that scripts/clock_report.tcl wrote for the corner.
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
set libs {ss sky130_fd_sc_hd__ss_100C_1v60.lib tt sky130_fd_sc_hd__tt_025C_1v80.lib ff sky130_fd_sc_hd__ff_n40C_1v95.lib}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $libs $corner]
read_liberty [lindex [glob build/views/sky130_sram_1kbyte_1rw1r_32x256_8*.lib] 0]
read_db $odb_file
set ::clock_tree_built 1
read_sdc $sdc_file
set spef $report_dir/clock_$corner.spef
if {![file exists $spef]} {
  error "no $spef: run make clock-report first"
}
read_spef $spef
read_sdc $sdc_file

set block [ord::get_db_block]
proc level_of {name master} {
  foreach {pattern level} {clk_dsp_root root clk_dsp_centre_* centre clk_dsp_half* half clk_dsp_row* row
      clk_dsp_tile* tile clk_dsp_leaf* leaf} {
    if {[string match $pattern $name]} {
      return $level
    }
  }
  if {[string match *sdlclkp* $master]} {
    return gate
  }
  return ""
}
# The edge that reaches the registers' rising clock falls between the root
# inverter and the centre inverters and rises everywhere else.
set figures {}
set cells {}
foreach inst [$block getInsts] {
  set level [level_of [$inst getName] [[$inst getMaster] getName]]
  if {$level eq ""} {
    continue
  }
  set name [$inst getName]
  set input [expr {$level eq "gate" ? "CLK" : "A"}]
  set in_pin [sta::get_full_name [get_pins "[sta::get_full_name [sta::find_instance $name]]/$input"]]
  set net [[$inst findITerm [expr {$level eq "gate" ? "GCLK" : ([string match *inv* [[$inst getMaster] getName]] ? "Y" : "X")}]] getNet]
  set start [get_property [get_pins $in_pin] [expr {$level eq "centre" ? "arrival_max_fall" : "arrival_max_rise"}]]
  set latest 0.0
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [get_pins "[sta::get_full_name [sta::find_instance [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"]
    set at [expr {$level eq "root" ? [get_property $load arrival_max_fall] : [get_property $load arrival_max_rise]}]
    set latest [expr {max($latest, $at)}]
    set slew [expr {max($slew, [get_property $load slew_max])}]
  }
  set delay [expr {$latest - $start}]
  set cap [get_property [get_nets [$net getName]] capacitance]
  dict set cells $name [list $level $delay $cap $slew $in_pin]
  foreach {key value} [list count 1 delay $delay cap $cap slew $slew] {
    if {$key eq "count"} {
      dict incr figures $level,count
    } elseif {![dict exists $figures $level,$key] || $value > [dict get $figures $level,$key]} {
      dict set figures $level,$key $value
    }
  }
}

set report [open $report_dir/clock_levels_$corner.rpt w]
puts $report "clk_dsp tree levels, corner $corner, [file tail $odb_file]"
puts $report [format "%-7s %6s %14s %16s %14s" level cells max_load_pF max_level_ns max_slew_ns]
foreach level {root centre half row tile leaf gate} {
  if {![dict exists $figures $level,count]} {
    continue
  }
  puts $report [format "%-7s %6d %14.3f %16.3f %14.3f" $level [dict get $figures $level,count] \
    [dict get $figures $level,cap] [dict get $figures $level,delay] [dict get $figures $level,slew]]
}

# path to the latest pin
set latest_pin ""
set latest_at 0.0
foreach pin [all_registers -clock clk_dsp -clock_pins] {
  set at [get_property $pin arrival_max_rise]
  if {$at > $latest_at} {
    set latest_at $at
    set latest_pin [get_full_name $pin]
  }
}
puts $report ""
puts $report "path to the latest pin $latest_pin ([format %.3f $latest_at] ns)"
set chain {}
set name $latest_pin
while 1 {
  set inst_name [regsub {/[^/]+$} $name {}]
  set iterm [[$block findInst $inst_name] findITerm [lindex [split $name /] end]]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    break
  }
  set driver_name [[$driver getInst] getName]
  if {![dict exists $cells $driver_name]} {
    error "$driver_name on the path is not a cell of the tree"
  }
  lappend chain $driver_name
  set name [lindex [dict get $cells $driver_name] 4]
}
set port_at [get_property [get_pins [lindex [dict get $cells [lindex $chain end]] 4]] arrival_max_rise]
puts $report [format "  %-48s %-7s %9s %9s" cell level load_pF level_ns]
puts $report [format "  %-48s %-7s %9s %9.3f" "clk_dsp port to the root input" port - $port_at]
foreach cell [lreverse $chain] {
  lassign [dict get $cells $cell] level delay cap
  puts $report [format "  %-48s %-7s %9.3f %9.3f" $cell $level $cap $delay]
}
close $report
puts [read [open $report_dir/clock_levels_$corner.rpt]]
