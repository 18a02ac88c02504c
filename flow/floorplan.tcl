source flow/setup.tcl

read_physical_views
read_timing_views
read_verilog $netlist
link_design $level_top
read_constraints

# scan flops are swapped in before sizing, so the outline counts their area
source flow/scan_swap.tcl

# macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set sram [[ord::get_db] findMaster $sram_name]
set macro_w [expr {[$sram getWidth] / double($dbu)}]
set macro_h [expr {[$sram getHeight] / double($dbu)}]
set macro_area [expr {[llength $macros] * $macro_w * $macro_h}]

# lanes and rows
set lanes 0
foreach inst $macros {
  if {![regexp {g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} {
    error "macro [$inst getName] has no lane in its name"
  }
  set lanes [expr {max($lanes, $lane + 1)}]
}
if {[llength $macros] != 2 * $lanes} {
  error "[llength $macros] macros for $lanes lanes"
}
set macro_rows [expr {($lanes + $lanes_per_row - 1) / $lanes_per_row}]
set columns [llength $column_orient]
if {$columns != 2 * $lanes_per_row} {
  error "$columns macro columns for $lanes_per_row lanes in a row"
}
set half [expr {$columns / 2}]

# outline
# The level's description gives the cell area at its RTL freeze and either
# the band height or the aspect ratio of the core. Taps are counted at one
# unithd site every 28 um of the rows left beside the macros and their halos
# (tap distance 14 um).
set site_w 0.46
set row_h 2.72
set utilization 0.55
set halo [expr {[info exists macro_halo] ? $macro_halo : 10.0}]
set tap_distance 14.0
set macro_keepout [expr {[llength $macros] * ($macro_w + 2 * $halo) * ($macro_h + 2 * $halo)}]

proc needed_area {core_w core_h} {
  global freeze_cell_area macro_area macro_keepout row_h tap_distance site_w
  set row_length [expr {($core_w * $core_h - $macro_keepout) / $row_h}]
  set tap_area [expr {$row_length / (2 * $tap_distance) * $site_w * $row_h}]
  return [expr {$freeze_cell_area + $macro_area + $tap_area}]
}

set core_w_min [expr {$columns * $macro_w + $columns * ceil($channel_min / $site_w) * $site_w + $spine_min}]
if {[info exists aspect]} {
  set core_w [expr {sqrt(($freeze_cell_area + $macro_area) / $utilization / $aspect)}]
  for {set i 0} {$i < 5} {incr i} {
    set core_w [expr {sqrt([needed_area $core_w [expr {$aspect * $core_w}]] / $utilization / $aspect)}]
  }
  set core_h [expr {$aspect * $core_w}]
  if {$core_w < $core_w_min} {
    error "core width [expr {$core_w}] is under the macro columns, channels and spine"
  }
  set band [expr {($core_h - $macro_rows * $macro_h) / ($macro_rows + 1)}]
} else {
  set core_h [expr {$macro_rows * $macro_h + ($macro_rows + 1) * $band}]
  set core_w [expr {($freeze_cell_area + $macro_area) / $utilization / $core_h}]
  for {set i 0} {$i < 5} {incr i} {
    set core_w [expr {[needed_area $core_w $core_h] / $utilization / $core_h}]
  }
}
if {$core_w < $core_w_min} {
  set core_w $core_w_min
  for {set i 0} {$i < 5} {incr i} {
    set core_h [expr {[needed_area $core_w $core_h] / $utilization / $core_w}]
  }
  set band [expr {($core_h - $macro_rows * $macro_h) / ($macro_rows + 1)}]
}
set core_w [expr {ceil($core_w / $site_w) * $site_w}]
set core_h [expr {round($core_h / $row_h) * $row_h}]
if {max($core_w, $core_h) / min($core_w, $core_h) > 1.3} {
  error "aspect ratio of [expr {$core_w / $core_h}] is over 1.3"
}

# columns
# Half the macro columns on each side of the spine, with a channel on the
# outer side of every column. Every channel is at least channel_min, so it
# keeps rows that take taps. With a band height, the channels share the width
# beyond spine_min; with an aspect ratio, the spine takes it.
if {[info exists aspect]} {
  set channel_sites [expr {int(ceil($channel_min / $site_w))}]
  if {[info exists spine_grid]} {
    # The macro edges that face the spine stand on the global router's gcell
    # grid, so that no gcell along the spine is cut by a macro: the cut gcells
    # kept only half their vertical tracks and overflowed. The channels widen
    # and the core widens by less than one gcell.
    set grid_sites [expr {round($spine_grid / $site_w)}]
    set macro_sites [expr {round($macro_w / $site_w)}]
    set margin_sites 18
    set width_sites [expr {round($core_w / $site_w)}]
    while {($margin_sites + $half * ($channel_sites + $macro_sites)) % $grid_sites != 0} {
      incr channel_sites
    }
    while {($margin_sites + $width_sites - $half * ($channel_sites + $macro_sites)) % $grid_sites != 0} {
      incr width_sites
    }
    set core_w [expr {$width_sites * $site_w}]
  }
  set channel [expr {$channel_sites * $site_w}]
} else {
  set channel [expr {max(floor(($core_w - $columns * $macro_w - $spine_min) / $columns / $site_w),
    ceil($channel_min / $site_w)) * $site_w}]
}
set spine [expr {$core_w - $columns * $macro_w - $columns * $channel}]

set margin_x [expr {18 * $site_w}]
set margin_y [expr {3 * $row_h}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_w}]
set core_y1 [expr {$core_y0 + $core_h}]
set die_w [expr {$core_w + 2 * $margin_x}]
set die_h [expr {$core_h + 2 * $margin_y}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/make_tracks.tcl

set spine_x0 [expr {$core_x0 + $half * $macro_w + $half * $channel}]
set spine_x1 [expr {$spine_x0 + $spine}]
set spine_mid [expr {($spine_x0 + $spine_x1) / 2}]

# macros
# With two lanes in a row, the west columns take lanes from the bottom and
# the east columns the rest from the top, each lane's coefficient bank on the
# outside. Port 0 pins sit on the left edge in N, so the outer columns are
# mirrored (FN) on the west and the inner one on the east: both banks of a
# lane then turn their port 0 pins to the channel between them. With one lane
# in a row, the coefficient bank stands west and the history bank east, both
# with their port 0 pins to the spine.
# Each top edge is placed 1.15 um above a multiple of 6.9 um, in the middle of
# the 0.8 to 1.5 um window in which columns of these macros route on this kit.
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}
set column_x {}
for {set column 0} {$column < $half} {incr column} {
  lappend column_x [expr {$core_x0 + ($column + 1) * $channel + $column * $macro_w}]
}
for {set column [expr {$half - 1}]} {$column >= 0} {incr column -1} {
  lappend column_x [expr {$core_x1 - ($column + 1) * $channel - ($column + 1) * $macro_w}]
}
set macro_y {}
for {set row 0} {$row < $macro_rows} {incr row} {
  set y [expr {$core_y0 + $band + $row * ($macro_h + $band)}]
  set offset [expr {fmod($y + $macro_h, 6.9)}]
  set shift [expr {1.15 - $offset}]
  if {$shift < -3.45} {
    set shift [expr {$shift + 6.9}]
  }
  lappend macro_y [snap [expr {$y + $shift}] 0.005]
}
foreach inst $macros {
  set name [$inst getName]
  regexp {g_lane\\?\[([0-9]+)\\?\]} $name -> lane
  if {![regexp {u_(coef|hist)_bank} $name -> bank]} {
    error "macro $name is neither a coefficient nor a history bank"
  }
  if {$lanes_per_row == 1} {
    set row $lane
    set column [expr {$bank eq "coef" ? 0 : 1}]
  } elseif {$lane < $macro_rows} {
    set row $lane
    set column [expr {$bank eq "coef" ? 0 : 1}]
  } else {
    set row [expr {2 * $macro_rows - 1 - $lane}]
    set column [expr {$bank eq "coef" ? 3 : 2}]
  }
  place_macro -macro_name $name -exact \
    -location [list [lindex $column_x $column] [lindex $macro_y $row]] \
    -orientation [lindex $column_orient $column]
}

# channels
# The narrow channels between macros side by side, and between an outer macro
# and the core edge, over the height of each macro row and its halo.
set channel_edges [list $core_x0 [lindex $column_x 0]]
for {set column 1} {$column < $half} {incr column} {
  lappend channel_edges [expr {[lindex $column_x [expr {$column - 1}]] + $macro_w}] [lindex $column_x $column]
}
for {set column $half} {$column < $columns - 1} {incr column} {
  lappend channel_edges [expr {[lindex $column_x $column] + $macro_w}] [lindex $column_x [expr {$column + 1}]]
}
lappend channel_edges [expr {[lindex $column_x end] + $macro_w}] $core_x1
proc in_channel {box} {
  global macro_y channel_edges halo macro_h dbu
  foreach y $macro_y {
    foreach {x0 x1} $channel_edges {
      if {[$box xMin] >= round($x0 * $dbu) && [$box xMax] <= round($x1 * $dbu)
          && [$box yMin] >= round(($y - $halo) * $dbu)
          && [$box yMax] <= round(($y + $macro_h + $halo) * $dbu)} {
        return 1
      }
    }
  }
  return 0
}

# rows, halos and taps
# The rows in the narrow channels are removed, so that the channels carry the
# wires between the bands alone. Repair and legalization otherwise put buffers
# there, whose pins take the met1 and met2 tracks that those wires need. The
# outline above still counts taps on these rows, about 2,700 um2, so the
# starting utilization comes out a twentieth of a point under 55%.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14
set channel_rows {}
foreach row [$block getRows] {
  if {[in_channel [$row getBBox]]} {
    lappend channel_rows $row
  }
}
foreach row $channel_rows {
  odb::dbRow_destroy $row
}
puts "[llength $channel_rows] rows removed from the channels"
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# soft blockages
# The channels, and their mouths 20 um into the bands, take no logic in
# global placement; the placer would otherwise fill the mouths and the router
# overflow there.
set mouth 20.0
foreach y $macro_y {
  foreach {x0 x1} $channel_edges {
    set blockage [odb::dbBlockage_create $block \
      [expr {round($x0 * $dbu)}] [expr {round(($y - $mouth) * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round(($y + $macro_h + $mouth) * $dbu)}]]
    $blockage setSoft
  }
}

# spine corners
# Where the level's description asks for it, the corners of the spine beside
# each macro's top and bottom take no logic in global placement either, since
# the wires to the pins on the macro's top and bottom edges turn there.
if {[info exists corner_keepout]} {
  lassign $corner_keepout depth reach
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMax] <= round($spine_x0 * $dbu) + 1} {
      set x0 [$box xMax]
      set x1 [expr {[$box xMax] + round($depth * $dbu)}]
    } else {
      set x0 [expr {[$box xMin] - round($depth * $dbu)}]
      set x1 [$box xMin]
    }
    foreach {y0 y1} [list \
        [expr {[$box yMin] - round($mouth * $dbu)}] [expr {[$box yMin] + round($reach * $dbu)}] \
        [expr {[$box yMax] - round($reach * $dbu)}] [expr {[$box yMax] + round($mouth * $dbu)}]] {
      set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
      $blockage setSoft
    }
  }
}

source flow/pdn.tcl

# clock pins
# The dsp clock enters at the middle of the south edge on met4, below the
# trunk, and the ring clock at the middle of the north edge.
set clock_pin_w 0.6
place_pin -pin_name clk_dsp -layer met4 -location [list [snap $spine_mid 0.92] 0] \
  -pin_size [list $clock_pin_w 2.0] -force_to_die_boundary
place_pin -pin_name clk_ring -layer met4 -location [list [snap $spine_mid 0.92] $die_h] \
  -pin_size [list $clock_pin_w 2.0] -force_to_die_boundary
source flow/pins.tcl

# record
set taps 0
set tap_area 0.0
set std_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    set std_area [expr {$std_area + $area}]
  }
}
set core_area [expr {$core_w * $core_h}]
set report [open $report_dir/1_floorplan.rpt w]
puts $report [format "die_um %.2f %.2f" $die_w $die_h]
puts $report [format "core_um %.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $report [format "aspect %.3f" [expr {max($core_w, $core_h) / min($core_w, $core_h)}]]
puts $report [format "std_cell_area_um2 %.0f" $std_area]
puts $report [format "tap_cells %d area_um2 %.0f" $taps $tap_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "utilization_pct %.2f" [expr {100 * ($std_area + $tap_area + $macro_area) / $core_area}]]
puts $report [format "spine_um %.2f %.2f" $spine_x0 $spine_x1]
puts $report [format "channel_um %.2f band_um %.2f" $channel $band]
foreach y $macro_y {
  puts $report [format "macro_row_y_um %.3f top %.3f above_6.9_grid %.3f" $y [expr {$y + $macro_h}] \
    [expr {fmod($y + $macro_h, 6.9)}]]
}
close $report
puts [read [open $report_dir/1_floorplan.rpt]]

write_stage 1_floorplan
