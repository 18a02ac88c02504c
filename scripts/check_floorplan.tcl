proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# the level's floorplan description
set level [env_or LEVEL hulun_iboc]
source flow/levels/$level.tcl
set check_odb [env_or CHECK_ODB [env_or FLOW_DIR build/flow]/2_place.odb]

set flow_setup [env_or CHECK_SETUP flow/setup.tcl]
set flow_route [env_or CHECK_ROUTE flow/route.tcl]

set failures {}
set notes {}
proc fail {text} {
  lappend ::failures $text
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

# database
# The check runs on the floorplan, where it judges the starting utilization,
# and on the placed design, where it judges placement and scan as well.
read_db $check_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set middle [expr {$die_w / 2}]
set placed 1
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    set placed 0
    break
  }
}

# utilization
# Standard cells, taps and macros over the core.
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_SPACER}} {
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {100 * $used / $core_area}]
if {$placed} {
  lappend notes [format "utilization after placement %.2f%%" $utilization]
} else {
  lappend notes [format "starting utilization %.2f%%" $utilization]
  if {abs($utilization - 55.0) > 1.0} {
    fail [format "starting utilization %.2f%% is not 55%% within 1 point" $utilization]
  }
}

# outline
set aspect [expr {max($core_x1 - $core_x0, $core_y1 - $core_y0) / min($core_x1 - $core_x0, $core_y1 - $core_y0)}]
lappend notes [format "core %.1f x %.1f um, aspect %.3f" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $aspect]
if {$aspect > 1.3} {
  fail [format "aspect ratio %.3f is over 1.3" $aspect]
}

# macros
# Each lane's two banks share a row. With two lanes in a row (six lanes), west
# lanes 0 to 2 stand from the bottom and east lanes 3 to 5 from the top, with
# the coefficient banks outside. With one lane in a row (three lanes), the
# lanes stand from the bottom, each with its coefficient bank west of the
# spine and its history bank east of it. No bank is rotated, and the column
# orientations of the description turn the port 0 pins to the channel
# between the banks of a lane, or to the spine.
set columns [llength $column_orient]
set half [expr {$columns / 2}]
set rows [expr {($lanes + $lanes_per_row - 1) / $lanes_per_row}]
proc lane_place {lane bank} {
  global lanes_per_row rows
  if {$lanes_per_row == 1 || $lane < $rows} {
    return [list $lane [expr {$bank eq "coef" ? 0 : 1}]]
  }
  return [list [expr {2 * $rows - 1 - $lane}] [expr {$bank eq "coef" ? 3 : 2}]]
}
set macros {}
foreach inst [$block getInsts] {
  if {![is_macro $inst]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {g_lane\\?\[([0-9]+)\\?\]} $name -> lane] || ![regexp {u_(coef|hist)_bank} $name -> bank]} {
    fail "macro $name has no lane and bank in its name"
    continue
  }
  lappend macros [list $inst $lane $bank]
}
if {[llength $macros] != 2 * $lanes} {
  fail "[llength $macros] macros, not [expr {2 * $lanes}]"
}
set row_of {}
foreach entry $macros {
  lassign $entry inst lane bank
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set name [$inst getName]
  set column [lindex [lane_place $lane $bank] 1]
  set west [expr {$column < $half}]
  set orient [$inst getOrient]
  set wanted [lindex $column_orient $column]
  if {$orient ne $wanted} {
    fail "$name is $orient, not $wanted"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  lassign [$inst getLocation] lx ly
  if {$lx % 5 != 0 || $ly % 5 != 0} {
    fail "$name is off the 5 nm grid"
  }
  if {$x0 < $core_x0 || $x1 > $core_x1 || $y0 < $core_y0 || $y1 > $core_y1} {
    fail "$name is outside the core"
  }
  set above [expr {fmod($y1, 6.9)}]
  if {$above < 0.8 || $above > 1.5} {
    fail [format "%s top edge is %.3f um above the 6.9 um grid" $name $above]
  }
  if {$west != ($x1 < $middle)} {
    fail "$name is not in the [expr {$west ? "west" : "east"}] column"
  }
  dict set row_of $lane $bank [list $x0 $y0 $x1 $y1]
}
dict for {lane banks} $row_of {
  if {![dict exists $banks coef] || ![dict exists $banks hist]} {
    fail "lane $lane lacks a bank"
    continue
  }
  lassign [dict get $banks coef] cx0 cy0 cx1 cy1
  lassign [dict get $banks hist] hx0 hy0 hx1 hy1
  if {abs($cy0 - $hy0) > 0.01} {
    fail "lane $lane banks are not in one row"
  }
  set coef_column [lindex [lane_place $lane coef] 1]
  set hist_column [lindex [lane_place $lane hist] 1]
  if {($coef_column < $hist_column) != ($cx0 < $hx0)} {
    if {($coef_column < $half) == ($hist_column < $half)} {
      fail "lane $lane coefficient bank is not on the outside"
    } else {
      fail "lane $lane coefficient bank is not [expr {$coef_column < $half ? "west" : "east"}] of the spine"
    }
  }
}
set side [expr {$lanes_per_row == 1 ? "" : "west "}]
for {set lane 1} {$lane < $lanes} {incr lane} {
  if {![dict exists $row_of $lane coef] || ![dict exists $row_of [expr {$lane - 1}] coef]} {
    continue
  }
  set y [lindex [dict get $row_of $lane coef] 1]
  set below [lindex [dict get $row_of [expr {$lane - 1}] coef] 1]
  if {$lane < $rows && $y <= $below} {
    fail "${side}lane $lane is not above lane [expr {$lane - 1}]"
  }
  if {$lane > $rows && $y >= $below} {
    fail "east lane $lane is not below lane [expr {$lane - 1}]"
  }
}

# channels and bands
# Between macros side by side and between each outer macro and the core edge
# at least channel_min, a spine of at least spine_min, and bands of at least
# band_min between rows and along the north and south edges, all from the
# level's description.
set boxes {}
foreach entry $macros {
  set box [[lindex $entry 0] getBBox]
  lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set row_y [lsort -unique -real [lmap box $boxes {lindex $box 1}]]
foreach y $row_y {
  set row {}
  foreach box $boxes {
    if {abs([lindex $box 1] - $y) < 0.01} {
      lappend row $box
    }
  }
  set row [lsort -real -index 0 $row]
  set edges [list $core_x0]
  foreach box $row {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  lappend edges $core_x1
  set gaps {}
  foreach {from to} $edges {
    lappend gaps [expr {$to - $from}]
  }
  set spine_index [expr {[llength $gaps] / 2}]
  for {set i 0} {$i < [llength $gaps]} {incr i} {
    set gap [lindex $gaps $i]
    set least [expr {$i == $spine_index ? $spine_min : $channel_min}]
    if {$gap < $least - 0.01} {
      fail [format "channel %d of the row at y %.1f is %.1f um, under %.0f um" $i $y $gap $least]
    }
  }
}
set bands [list [expr {[lindex $row_y 0] - $core_y0}]]
for {set i 1} {$i < [llength $row_y]} {incr i} {
  set top_of_previous [expr {[lindex $row_y [expr {$i - 1}]] + [lindex [lindex $boxes 0] 3] - [lindex [lindex $boxes 0] 1]}]
  lappend bands [expr {[lindex $row_y $i] - $top_of_previous}]
}
set top_row [expr {[lindex $row_y end] + [lindex [lindex $boxes 0] 3] - [lindex [lindex $boxes 0] 1]}]
lappend bands [expr {$core_y1 - $top_row}]
lappend notes "bands [lmap band $bands {format %.1f $band}] um"
foreach band $bands {
  if {$band < $band_min} {
    fail [format "band of %.1f um is under %.0f um" $band $band_min]
  }
}

# keep-outs
# No cell but taps within the 10 um halo of a macro, and soft blockages over
# every channel beside a macro row.
set halo [expr {[info exists macro_halo] ? $macro_halo : 10.0}]
foreach inst [expr {$placed ? [$block getInsts] : {}}] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  foreach macro $boxes {
    lassign $macro mx0 my0 mx1 my1
    if {$x1 > $mx0 - $halo + 0.001 && $x0 < $mx1 + $halo - 0.001 && $y1 > $my0 - $halo + 0.001 && $y0 < $my1 + $halo - 0.001} {
      fail "[$inst getName] lies in the halo of a macro"
      break
    }
  }
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$soft < $columns * [llength $row_y]} {
  fail "$soft soft blockages, fewer than the [expr {$columns * [llength $row_y]}] channels beside the macro rows"
}

# pins
# Each interface on its own edge: samples west, results east, the ring with
# its clock and reset north over the spine, the dsp clock at the middle of
# the south edge, the dsp reset and the test pins south.
proc edge_of {bterm} {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  set gap [dict create west $x east [expr {$::die_w - $x}] south $y north [expr {$::die_h - $y}]]
  set edge west
  dict for {side distance} $gap {
    if {$distance < [dict get $gap $edge]} {
      set edge $side
    }
  }
  return [list $edge $x $y]
}
set pin_rules {
  {bb*} west {}
  {sb*} east {}
  {mpx*} east {}
  {ring_*} north 200
  {clk_ring} north 200
  {rst_ring_n} north 200
  {clk_dsp} south 20
  {rst_dsp_n} south 200
  {scan_*} south {}
  {test_mode} south {}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "met5"} {
          fail "supply pin $name is on [[$box getTechLayer] getName], not met5"
        }
      }
    }
    continue
  }
  set matched 0
  foreach {pattern edge spread} $pin_rules {
    if {![string match $pattern $name]} {
      continue
    }
    set matched 1
    lassign [edge_of $bterm] found x y
    if {$found ne $edge} {
      fail "pin $name is on the $found edge, not $edge"
    } elseif {$spread ne "" && abs($x - $middle) > $spread} {
      fail [format "pin %s is %.1f um from the middle of the %s edge" $name [expr {abs($x - $middle)}] $edge]
    }
    break
  }
  if {!$matched} {
    fail "pin $name belongs to no interface"
  }
}

# scan
# Every flop but the first stage of a sync_cell is a scan flop, and every
# scan flop sits on exactly one of the 16 chains, found by tracing scan_in to
# scan_out through buffers. No chain mixes clocks or ends on a synchronizer's
# first stage, and the chains of one clock differ in length by at most one.
# A spare cell has every input on its cluster's tie net, so a spare flop is
# on no chain and no clock.
set sync_first_stage {(^|\.)u_sync[^.]*\.stage1_q([$\[]|$)}
proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]
}
proc is_scan_flop {inst} {
  return [regexp {__se?df} [[$inst getMaster] getName]]
}

proc reached {net} {
  set found {}
  set seen {}
  set work [list $net]
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $iterm
      } elseif {[is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend work [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

proc source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
        foreach pin {CLK A} {
          set input [$inst findITerm $pin]
          if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

if {$placed} {
  set scan_flops {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
          if {$net eq "NULL" || ![regexp "^${cluster}_(lo|hi)\$" [$net getName]]} {
            fail "spare [$inst getName] pin [[$iterm getMTerm] getName] is not on its cluster's tie net"
          }
        }
      }
      continue
    }
    if {[is_scan_flop $inst]} {
      dict set scan_flops $inst 0
      if {[regexp $sync_first_stage [$inst getName]]} {
        fail "synchronizer first stage [$inst getName] is a scan flop"
      }
      if {[source_port [$inst findITerm SCE]] ne "scan_en"} {
        fail "[$inst getName] scan enable does not come from scan_en"
      }
    } elseif {[regexp {__e?df} $master_name] && ![regexp $sync_first_stage [$inst getName]]} {
      fail "flop [$inst getName] is not a scan flop"
    }
  }

  set lengths {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
      fail "chain $chain has no scan ports"
      continue
    }
    set net [$scan_in getNet]
    set clocks {}
    set count 0
    set last ""
    while {1} {
      set next [reached $net]
      if {[llength $next] != 1} {
        fail "chain $chain forks or stops after $count flops at [expr {$last eq "" ? "scan_in" : [$last getName]}] ([llength $next] loads: [lmap pin $next {expr {[string match *dbBTerm $pin] ? [$pin getName] : [[$pin getInst] getName]}}])"
        break
      }
      set pin [lindex $next 0]
      if {[string match *dbBTerm $pin]} {
        if {[$pin getName] ne [$scan_out getName]} {
          fail "chain $chain ends at [$pin getName]"
        }
        break
      }
      set inst [$pin getInst]
      if {[dict get $scan_flops $inst]} {
        fail "[$inst getName] is on two chains or twice on one"
        break
      }
      dict set scan_flops $inst 1
      dict set clocks [source_port [$inst findITerm CLK]] 1
      incr count
      set last $inst
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        fail "chain $chain stops at [$inst getName], whose Q is open"
        break
      }
    }
    if {[dict size $clocks] > 1} {
      fail "chain $chain mixes clocks [dict keys $clocks]"
    }
    if {$last ne "" && [regexp $sync_first_stage [$last getName]]} {
      fail "chain $chain ends on synchronizer first stage [$last getName]"
    }
    dict lappend lengths [lindex [dict keys $clocks] 0] $count
  }
  dict for {inst used} $scan_flops {
    if {!$used} {
      fail "scan flop [$inst getName] is on no chain"
    }
  }
  dict for {clock counts} $lengths {
    set sorted [lsort -integer $counts]
    lappend notes "chains of $clock: [llength $counts], lengths [lindex $sorted 0] to [lindex $sorted end]"
    if {[lindex $sorted end] - [lindex $sorted 0] > 1} {
      fail "chains of $clock range from [lindex $sorted 0] to [lindex $sorted end] flops"
    }
  }
}

# routing layers
# Signals on met1 to met5 and clock trunks on met4 and met5, as the flow
# scripts set them.
set setup_text [read [open $flow_setup]]
if {![regexp {set_routing_layers -signal met1-met5 -clock met4-met5} $setup_text]} {
  fail "$flow_setup does not set signals to met1-met5 and clocks to met4-met5"
}
set route_text [read [open $flow_route]]
# The signals are routed through route_beside_trunks (flow/trunk_wires.tcl),
# which passes its options to the router; every such call must route on met1
# to met5.
set route_calls [regexp -all -inline {(?:detailed_route|route_beside_trunks)(?: -[a-z_]+(?: [^ \\
-][^ \\
]*)?)*} $route_text]
set signal_routes 0
foreach call $route_calls {
  if {[string match *-check_only* $call]} {
    continue
  }
  incr signal_routes
  if {![string match "* -bottom_routing_layer met1 -top_routing_layer met5*" $call]} {
    fail "$flow_route routes with '$call', not on met1 to met5"
  }
}
if {$signal_routes == 0} {
  fail "$flow_route does not route on met1 to met5"
}

puts "floorplan check of [file tail $check_odb]"
foreach note $notes {
  puts "  $note"
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "  fail: $failure"
  }
  puts "CHECK FLOORPLAN FAIL ([llength $failures] faults)"
  exit 1
}
puts "CHECK FLOORPLAN PASS"
