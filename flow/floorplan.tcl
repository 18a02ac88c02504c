source flow/setup.tcl

read_physical_views
read_timing_views
read_verilog $netlist
link_design hulun_iboc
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
set macro_rows [expr {($lanes + 1) / 2}]

# outline
# Bands of 270 um between the macro rows and along the north and south edges
# fix the height, and the width follows from the starting utilization. Where
# that width is less than four macros, four channels of 60 um and a spine of
# 400 um, the width takes that minimum and the bands shrink instead. Taps are
# counted at one unithd site every 28 um of the rows left beside the macros
# and their halos (tap distance 14 um).
# The outline is sized from the cell area at the RTL freeze (773,589 um2
# after the scan swap) and held, so that a later netlist change moves the
# starting utilization and not the outline.
set freeze_cell_area 773589.0
set site_w 0.46
set row_h 2.72
set utilization 0.55
set band 270.0
set halo 10.0
set tap_distance 14.0
set spine_min 400.0
set channel_min 60.0
set macro_keepout [expr {[llength $macros] * ($macro_w + 2 * $halo) * ($macro_h + 2 * $halo)}]

proc needed_area {core_w core_h} {
  global freeze_cell_area macro_area macro_keepout row_h tap_distance site_w
  set row_length [expr {($core_w * $core_h - $macro_keepout) / $row_h}]
  set tap_area [expr {$row_length / (2 * $tap_distance) * $site_w * $row_h}]
  return [expr {$freeze_cell_area + $macro_area + $tap_area}]
}

set core_h [expr {$macro_rows * $macro_h + ($macro_rows + 1) * $band}]
set core_w [expr {($freeze_cell_area + $macro_area) / $utilization / $core_h}]
for {set i 0} {$i < 5} {incr i} {
  set core_w [expr {[needed_area $core_w $core_h] / $utilization / $core_h}]
}
set core_w_min [expr {4 * $macro_w + 4 * ceil($channel_min / $site_w) * $site_w + $spine_min}]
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
# Four macro columns with a channel of equal width on each side of every
# column, and the spine between the two halves. Every channel is at least
# 60 um, so it keeps rows that take taps.
set channel [expr {max(floor(($core_w - 4 * $macro_w - $spine_min) / 4 / $site_w),
  ceil($channel_min / $site_w)) * $site_w}]
set spine [expr {$core_w - 4 * $macro_w - 4 * $channel}]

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

set spine_x0 [expr {$core_x0 + 2 * $macro_w + 2 * $channel}]
set spine_x1 [expr {$spine_x0 + $spine}]
set spine_mid [expr {($spine_x0 + $spine_x1) / 2}]

# macros
# West column lanes 0 to 2 from the bottom, east column lanes 3 to 5 from the
# top, each lane's coefficient bank on the outside. Port 0 pins sit on the
# left edge in N, so the outer columns are mirrored (FN) on the west and the
# inner one on the east: both banks of a lane then turn their port 0 pins to
# the channel between them.
# Each top edge is placed 1.15 um above a multiple of 6.9 um, in the middle of
# the 0.8 to 1.5 um window in which columns of these macros route on this kit.
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}
set column_x [list \
  [expr {$core_x0 + $channel}] \
  [expr {$core_x0 + 2 * $channel + $macro_w}] \
  [expr {$core_x1 - 2 * $channel - 2 * $macro_w}] \
  [expr {$core_x1 - $channel - $macro_w}]]
set column_orient {MY R0 MY R0}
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
  if {$lane < $macro_rows} {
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
set channel_edges [list \
  $core_x0 [lindex $column_x 0] \
  [expr {[lindex $column_x 0] + $macro_w}] [lindex $column_x 1] \
  [expr {[lindex $column_x 2] + $macro_w}] [lindex $column_x 3] \
  [expr {[lindex $column_x 3] + $macro_w}] $core_x1]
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
