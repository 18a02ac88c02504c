# Clock root buffer
# Release 1.8's change to the routed layout of release 1.7. The root inverter
# of clk_dsp stands beside the south pin and drives one met4 run of about
# 1,120 um up the spine to the four centre inverters, whose inputs are the
# run's whole pin load. With the sign-off's extraction the inputs of the
# centre inverters read up to 0.404 ns of slew at ss, over the clock path
# limit of 0.40 ns. One clock buffer at the centre now takes the run alone,
# and drives the four centre inverters over the short wiring between them.
#
# The buffer takes a run of fill cells in one row, as near as there is to the
# centroid of the four inputs; fill cells take what is left of the run. The
# root net and the buffer's output net are routed alone, with every other net
# held as special wiring. The splice (scripts/eco_splice.py) then takes their
# entries and the placed and removed cells' entries into the base DEF, so that
# every other line stays as it was.
source flow/setup.tcl
set base_dir [env_or ECO_CLOCK_BASE build/eco]
set out_dir [env_or ECO_CLOCK_DIR build/eco_clock]
set buffer_master sky130_fd_sc_hd__clkbuf_16
set buffer_name clk_dsp_centre_feed
file mkdir $out_dir

read_physical_views
read_def $base_dir/5_final.def
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]

# router checks of the base, against which the changed layout is judged
set base_antennas [check_antennas -report_file $out_dir/base_antenna.rpt]
set_layers
suppress_message DRT 9828
detailed_route -check_only -bottom_routing_layer met1 -top_routing_layer met5 \
  -output_drc $out_dir/base_drc.rpt -verbose 0
unsuppress_message DRT 9828
set file [open $out_dir/base_drc.rpt]
set base_violations [llength [regexp -all -inline -line {^\s*srcs:} [read $file]]]
close $file
set channel [open $out_dir/eco_base_checks.txt w]
puts $channel "$base_violations $base_antennas"
close $channel

set summary [open $out_dir/eco_changes.txt w]
proc note {text} {
  puts $text
  puts $::summary $text
  flush $::summary
}

# root and its loads
# The root is the one cell on the clock port's net; its output net is the
# run, and every input on that net is a centre inverter.
set port [$block findBTerm clk_dsp]
if {$port eq "NULL"} {
  error "no port clk_dsp"
}
set port_net [$port getNet]
set port_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend port_loads $iterm
  }
}
if {[llength $port_loads] != 1} {
  error "clk_dsp drives [llength $port_loads] cell inputs, where the tree has one root"
}
set root [[lindex $port_loads 0] getInst]
set root_net ""
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_net [$iterm getNet]
  }
}
if {$root_net eq "" || $root_net eq "NULL"} {
  error "the root [$root getName] drives no net"
}
set loads {}
set x_sum 0.0
set y_sum 0.0
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
    lassign [$iterm getAvgXY] found x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
}
if {![llength $loads]} {
  error "the root net [$root_net getName] has no load"
}
set centre_x [expr {$x_sum / [llength $loads]}]
set centre_y [expr {$y_sum / [llength $loads]}]
note "base router check: $base_violations violations, $base_antennas antenna violations"
note "root [$root getName] ([[$root getMaster] getName]) on [$root_net getName], [llength $loads] loads:\
 [lmap iterm $loads {[$iterm getInst] getName}], centroid ([format %.2f [expr {$centre_x / $dbu}]], [format %.2f [expr {$centre_y / $dbu}]]) um"
if {[$block findInst $buffer_name] ne "NULL"} {
  error "$buffer_name exists already"
}

# spot
# Fill cells that abut in one row form runs. The buffer takes the first
# cells of a run whose widths add up to its own or more, placed at the first
# cell's origin and orientation, and the spot nearest to the centroid wins.
set master [$db findMaster $buffer_master]
set buffer_width [$master getWidth]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[string match *__fill_* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [[$inst getMaster] getWidth] $inst]
  }
}
set best ""
set best_distance 1e18
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set first 0} {$first < $count} {incr first} {
    set x0 [lindex $cells $first 0]
    set end $x0
    set taken {}
    for {set index $first} {$index < $count} {incr index} {
      lassign [lindex $cells $index] x width inst
      if {$x != $end} {
        break
      }
      lappend taken $inst
      set end [expr {$x + $width}]
      if {$end - $x0 >= $buffer_width} {
        set distance [expr {abs($x0 + $buffer_width / 2.0 - $centre_x) + abs($y + [$master getHeight] / 2.0 - $centre_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $x0 $y $end $taken]
        }
        break
      }
    }
  }
}
if {$best eq ""} {
  error "no run of fill cells takes $buffer_master"
}
lassign $best spot_x spot_y spot_end taken
set orient [[lindex $taken 0] getOrient]
note "spot: ([format %.2f [expr {$spot_x / double($dbu)}]], [format %.2f [expr {$spot_y / double($dbu)}]]) um, $orient,\
 [format %.1f [expr {$best_distance / $dbu}]] um from the centroid, in place of [llength $taken] fill cells: [lmap inst $taken {$inst getName}]"

# placement change
set removed [lmap inst $taken {list [$inst getName] [[$inst getMaster] getName]}]
foreach inst $taken {
  odb::dbInst_destroy $inst
}
set buffer [odb::dbInst_create $block $master $buffer_name]
$buffer setOrient $orient
$buffer setLocation $spot_x $spot_y
$buffer setPlacementStatus FIRM
# What is left of the run gets the widest fill cells that fit, from the
# buffer's end on.
set fills {}
foreach site_count {8 4 2 1} {
  set fill_master [$db findMaster sky130_fd_sc_hd__fill_$site_count]
  if {$fill_master eq "NULL"} {
    error "no fill cell of $site_count sites"
  }
  lappend fills $fill_master
}
set x [expr {$spot_x + $buffer_width}]
set fill_count 0
set added_fills {}
foreach fill_master $fills {
  while {$x + [$fill_master getWidth] <= $spot_end} {
    set fill [odb::dbInst_create $block $fill_master ${buffer_name}_fill_$fill_count]
    incr fill_count
    $fill setOrient $orient
    $fill setLocation $x $spot_y
    $fill setPlacementStatus PLACED
    lappend added_fills [$fill getName]
    set x [expr {$x + [$fill_master getWidth]}]
  }
}
if {$x != $spot_end} {
  error "the run's remainder of [expr {($spot_end - $x) / double($dbu)}] um takes no fill cell"
}
note "cells added: $buffer_name ($buffer_master), $added_fills; fill cells removed: [llength $taken]"

# connections
set trunk_rule [$root_net getNonDefaultRule]
set feed_net [odb::dbNet_create $block ${buffer_name}_net]
$feed_net setSigType CLOCK
if {$trunk_rule ne "NULL"} {
  $feed_net setNonDefaultRule $trunk_rule
}
# The edits are noted in the change lists' words, so that the except check
# knows the cells whose pins they move.
foreach iterm $loads {
  set pin [[$iterm getMTerm] getName]
  $iterm disconnect
  $iterm connect $feed_net
  note "disconnect [[$iterm getInst] getName] $pin"
  note "connect [[$iterm getInst] getName] $pin [$feed_net getName]"
}
[$buffer findITerm A] connect $root_net
[$buffer findITerm X] connect $feed_net
note "connect $buffer_name A [$root_net getName]"
note "connect $buffer_name X [$feed_net getName]"
# The supply pins of the new cells join the supply nets, so that every cell
# is on them again and the DEF keeps its wildcard connections.
foreach inst [concat [list $buffer] [lmap name $added_fills {$block findInst $name}]] {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set supply [dict get {VPWR VPWR VPB VPWR VGND VGND VNB VGND} $pin]
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
      error "no supply net $supply"
    }
    $iterm connect $net
    $iterm setSpecial
  }
}
set changed [list $root_net $feed_net]
note "changed nets: [$root_net getName] ([$root getName] to $buffer_name), [$feed_net getName] ($buffer_name to the [llength $loads] centre inverters)"

# the root's run
# The root net keeps its run: every piece of its wire that leaves the box
# around the centre inverters stays, and the pieces inside it, which joined
# the run to their inputs, go. The router then joins the run's end to the
# buffer; routed afresh, the run wandered onto met2 and met3 for 285 um
# beside the signal wiring that now fills the spine.
proc wire_segments {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set segments {}
  while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch $code \
      $::odb::dbWireDecoder_PATH {
        lappend segments [list [list path [$decoder getLayer] [$decoder getWireType]]]
      } $::odb::dbWireDecoder_RULE {
        set last [lindex $segments end]
        lset last 0 end+1 [$decoder getRule]
        lset segments end $last
      } $::odb::dbWireDecoder_POINT {
        lset segments end end+1 [list point {*}[$decoder getPoint]]
      } $::odb::dbWireDecoder_RECT {
        lset segments end end+1 [list rect {*}[$decoder getRect]]
      } $::odb::dbWireDecoder_TECH_VIA {
        lset segments end end+1 [list via [$decoder getTechVia]]
      } default {
        error "wire of [$net getName] holds step $code, which is not copied"
      }
  }
  return $segments
}
set box_margin [expr {10 * $dbu}]
set box_x0 1e18
set box_y0 1e18
set box_x1 -1e18
set box_y1 -1e18
foreach iterm $loads {
  set bbox [[$iterm getInst] getBBox]
  set box_x0 [expr {min($box_x0, [$bbox xMin] - $box_margin)}]
  set box_y0 [expr {min($box_y0, [$bbox yMin] - $box_margin)}]
  set box_x1 [expr {max($box_x1, [$bbox xMax] + $box_margin)}]
  set box_y1 [expr {max($box_y1, [$bbox yMax] + $box_margin)}]
}
set run_segments {}
set dropped 0
if {[$root_net getWire] eq "NULL"} {
  error "the root net [$root_net getName] has no wiring"
}
foreach segment [wire_segments $root_net] {
  set outside 0
  foreach step $segment {
    if {[lindex $step 0] eq "point"} {
      lassign $step - x y
      if {$x < $box_x0 || $x > $box_x1 || $y < $box_y0 || $y > $box_y1} {
        set outside 1
      }
    }
  }
  if {$outside} {
    lappend run_segments $segment
  } else {
    incr dropped
  }
}
note "root wiring: [llength $run_segments] pieces kept, $dropped inside the box around the centre inverters taken off"

# changed nets alone
# As in the metal-only change: every other routed net becomes special, with
# its wire copied into special wiring, so that the router routes the two
# changed nets alone and moves nothing else.
set base_length [dict create]
set is_changed [dict create]
foreach net $changed {
  dict set is_changed $net 1
  dict set base_length $net 0.0
  if {[$net getWire] ne "NULL"} {
    dict set base_length $net [expr {[[$net getWire] getLength] / 1000.0}]
    odb::dbWire_destroy [$net getWire]
  }
}
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $root_net]
foreach segment $run_segments {
  foreach step $segment {
    switch [lindex $step 0] {
      path {
        lassign $step - layer type rule
        if {$rule eq ""} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $rule
        }
      }
      point {
        $encoder addPoint [lindex $step 1] [lindex $step 2]
      }
      rect {
        $encoder addRect {*}[lrange $step 1 end]
      }
      via {
        $encoder addTechVia [lindex $step 1]
      }
    }
  }
}
$encoder end
set held {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $is_changed $net]} {
    continue
  }
  lappend held $net
  $net setSpecial
  if {[$net getWire] eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy [$net getWire]
}
note "held nets: [llength $held]"

set start [clock seconds]
set_layers
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer met1 -top_routing_layer met5 -no_timing -bridge_antennas \
  -output_drc $out_dir/eco_route_drc.rpt -verbose 1
note "route of the changed nets alone: [expr {[clock seconds] - $start}] s"
set cells_after [llength [$block getInsts]]
set cells_expected [expr {$cells_before - [llength $taken] + 1 + [llength $added_fills]}]
if {$cells_after != $cells_expected} {
  error "the route changed the cell count from $cells_expected to $cells_after"
}
foreach net $changed {
  if {[$net getWire] eq "NULL"} {
    error "[$net getName] is not routed"
  }
}
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def $out_dir/eco_routed.def
set channel [open $out_dir/eco_nets.txt w]
foreach net $changed {
  set pins_after [llength [$net getITerms]]
  set pins_before [expr {$net eq $feed_net ? 0 : 1 + [llength $loads]}]
  puts $channel [format "%s %s %d %d %.1f" [$net getName] [expr {$net eq $feed_net ? "new" : "changed"}] \
    $pins_before $pins_after [dict get $base_length $net]]
}
close $channel
set channel [open $out_dir/eco_cells.txt w]
puts $channel "added $buffer_name $buffer_master"
foreach name $added_fills {
  puts $channel "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach cell $removed {
  puts $channel "removed [join $cell]"
}
close $channel
close $summary
