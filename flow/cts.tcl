source flow/setup.tcl
load_stage $flow_dir/2_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# A driver is a buffer or an inverter; its output net is named after it.
proc add_driver {name master x y input_net} {
  global block dbu db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  if {$input_net ne ""} {
    [$inst findITerm A] connect $input_net
  }
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output_net
    }
  }
  return $output_net
}

proc clock_pins {net} {
  global dbu
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend pins [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  return $pins
}

proc move_pins {pins net} {
  foreach pin $pins {
    set iterm [lindex $pin 0]
    $iterm disconnect
    $iterm connect $net
  }
}

proc centre_of {pins} {
  set x_sum 0.0
  set y_sum 0.0
  foreach pin $pins {
    set x_sum [expr {$x_sum + [lindex $pin 1]}]
    set y_sum [expr {$y_sum + [lindex $pin 2]}]
  }
  return [list [expr {$x_sum / [llength $pins]}] [expr {$y_sum / [llength $pins]}]]
}

# A group of pins is cut in halves across its longer side until no part
# holds more than the limit, so every part stays compact. A group is cut for
# its span only while both halves keep at least smallest pins.
proc split_pins {pins limit {span 1e9} {smallest 1}} {
  set xs [lsort -real [lmap pin $pins {lindex $pin 1}]]
  set ys [lsort -real [lmap pin $pins {lindex $pin 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {[llength $pins] <= $limit && ($width <= $span || [llength $pins] < 2 * $smallest)} {
    return [list $pins]
  }
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set pins [lsort -real -index $index $pins]
  set half [expr {[llength $pins] / 2}]
  return [concat [split_pins [lrange $pins 0 [expr {$half - 1}]] $limit $span $smallest] \
    [split_pins [lrange $pins $half end] $limit $span $smallest]]
}

# tile grid
# Tile rows follow the floorplan: one row for each band of logic, and one
# for the spine beside each macro row. Band rows are cut into eight columns
# across the core, and spine rows into the two halves of the spine. A clock
# pin beside a macro row but outside the spine belongs to the nearest band.
# The level's description gives the column count.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set middle [expr {($core_x0 + $core_x1) / 2}]
set centre_y [expr {($core_y0 + $core_y1) / 2}]
set columns $clock_columns
set west_columns {}
set east_columns {}
for {set column 0} {$column < $columns} {incr column} {
  if {$column < $columns / 2} {
    lappend west_columns $column
  } else {
    lappend east_columns $column
  }
}
set tile_w [expr {($core_x1 - $core_x0) / $columns}]

set spine_x0 $core_x0
set spine_x1 $core_x1
set macro_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMax] / double($dbu) < $middle} {
      set spine_x0 [expr {max($spine_x0, [$box xMax] / double($dbu))}]
    } else {
      set spine_x1 [expr {min($spine_x1, [$box xMin] / double($dbu))}]
    }
    lappend macro_rows [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set macro_rows [lsort -unique -real -index 0 $macro_rows]

# Each band is cut into a lower and an upper tile row, so that the tile
# drivers of a half row stay few enough for their trunk nets to pass one
# another on met4.
proc band_rows {y0 y1} {
  set y [expr {($y0 + $y1) / 2}]
  return [list [list band $y0 $y] [list band $y $y1]]
}
set tile_rows {}
set bottom $core_y0
foreach macro_row $macro_rows {
  lassign $macro_row y0 y1
  lappend tile_rows {*}[band_rows $bottom $y0] [list spine $y0 $y1]
  set bottom $y1
}
lappend tile_rows {*}[band_rows $bottom $core_y1]

proc tile_of {x y} {
  global tile_rows spine_x0 spine_x1 middle core_x0 tile_w columns west_columns east_columns
  set best_row 0
  set best_distance 1e9
  for {set row 0} {$row < [llength $tile_rows]} {incr row} {
    lassign [lindex $tile_rows $row] kind y0 y1
    set distance [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    if {$kind eq "spine"} {
      if {$distance == 0 && $x >= $spine_x0 && $x <= $spine_x1} {
        return [list [expr {$x < $middle ? [lindex $west_columns end] : [lindex $east_columns 0]}] $row]
      }
      continue
    }
    if {$distance < $best_distance} {
      set best_row $row
      set best_distance $distance
    }
  }
  set column [expr {min($columns - 1, max(0, int(($x - $core_x0) / $tile_w)))}]
  return [list $column $best_row]
}

set root_cell sky130_fd_sc_hd__clkinv_16
set centre_cell sky130_fd_sc_hd__clkinv_16
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set leaf_cell sky130_fd_sc_hd__clkbuf_8

# sinks
set clock_net [$block findNet clk_dsp]
set gates {}
set free_pins {}
foreach pin [clock_pins $clock_net] {
  set inst [[lindex $pin 0] getInst]
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend free_pins $pin
  }
}

# leaf cells
# The last cell before a register or macro clock pin is a leaf cell: a leaf
# buffer for the free registers and the macros, a copy of the clock gate for
# gated registers. Each drives at most leaf_limit clock pins, the grade's
# fanout, within leaf_span um (half perimeter) of one tile. Every net above
# the leaf cells is a trunk net, routed on met4 and met5 at double width, so
# the tree keeps these nets few and their pins apart: a leaf cell hangs
# directly on a tile driver, and no buffer stands between a tile driver and
# a leaf cell.
set leaf_limit 16
set leaf_span 120
set leaf_count 0
set tile_loads {}
set free_by_tile {}
foreach pin $free_pins {
  dict lappend free_by_tile [tile_of [lindex $pin 1] [lindex $pin 2]] $pin
}
# A leaf with a macro clock pin is the larger buffer: the pin takes as much
# as four register pins and stands at the macro edge, away from the others.
set macro_leaf_cell sky130_fd_sc_hd__clkbuf_16
dict for {tile pins} $free_by_tile {
  foreach share [split_pins $pins $leaf_limit $leaf_span] {
    lassign [centre_of $share] x y
    set name clk_dsp_leaf_$leaf_count
    incr leaf_count
    set cell $leaf_cell
    foreach pin $share {
      if {[[[[lindex $pin 0] getInst] getMaster] isBlock]} {
        set cell $macro_leaf_cell
      }
    }
    move_pins $share [add_driver $name $cell $x $y ""]
    dict lappend tile_loads $tile [list [[$block findInst $name] findITerm A] $x $y]
  }
}

# gate copies
# A copy shares CLK, GATE and SCE with its original, so its registers see
# the same enable, and gated and free registers take the clock at the same
# depth. A copy drives at most gate_limit clock pins, fewer than a leaf
# buffer, because the gate cell is the weaker driver: at 16 pins its edge at
# tt took about 0.2 ns, and at 10 pins 0.15 ns, against the 150 ps that the
# clock pins allow. Its pins also lie within a tighter span than a leaf
# buffer's, because at 8 pins over 119 um a copy reached 152 ps at tt.
set gate_limit 8
set gate_span 90
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  $gated_net setSigType CLOCK
  set gate_name [$gate getName]
  set enable_net [[$gate findITerm GATE] getNet]
  set test_net [[$gate findITerm SCE] getNet]
  set by_tile {}
  foreach pin [clock_pins $gated_net] {
    dict lappend by_tile [tile_of [lindex $pin 1] [lindex $pin 2]] $pin
  }
  set copy 0
  dict for {tile pins} $by_tile {
    foreach share [split_pins $pins $gate_limit $gate_span] {
      if {$copy == 0} {
        set inst $gate
      } else {
        set inst [odb::dbInst_create $block [$gate getMaster] ${gate_name}_copy$copy]
        [$inst findITerm GATE] connect $enable_net
        [$inst findITerm SCE] connect $test_net
        set net [odb::dbNet_create $block ${gate_name}_copy${copy}_gclk]
        $net setSigType CLOCK
        [$inst findITerm GCLK] connect $net
        move_pins $share $net
      }
      incr copy
      lassign [centre_of $share] x y
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      dict lappend tile_loads $tile [list [$inst findITerm CLK] $x $y]
    }
  }
}

# trunk
# The root beside the south pin drives one run up the middle to the centre
# of the core, where four centre drivers each feed the tile rows of one
# group (south or north of the centre, inner or outer). In every tile row,
# the tile drivers of each half stand halfway between the middle and the
# outermost tile of the half, each feeding at most tile_limit leaf cells of
# one tile within tile_span um (half perimeter), and half-row drivers at the
# middle drive the runs out to them, each to at most half_limit of them.
# Root and centre drivers are inverters, which drive the long runs in about
# half the time of a buffer, and their two inversions cancel.
# The trunk nets run on met4 at twice its width and spacing, and two of them
# can cross only through met3 or met5, so the tree keeps its long runs few:
# one to a few half-row runs along each half row, each ending at a cluster of
# tile drivers. Drivers that share a spot stand in two lines, line_gap um
# apart and driver_pitch um along the row, offset by half a pitch, so that
# the drops of their input and output nets do not meet.
# A horizontal run on met4 crosses a met4 supply strap every 108.56 um
# through a met3 hop of 4 to 6 um, which counts against the trunk's stub
# allowance of 20 um for each pin, so a run that serves few pins uses the
# allowance up (tile nets of two or three pins reached 20.5 to 38 um per pin).
# Three rules keep the pins per run up: a tile with fewer than tile_min leaf
# cells joins the next tile inward in its half row, a tile is cut for its
# span only into parts of at least tile_min leaf cells, and the half-row nets
# drive the tile drivers directly, with no row level between them. The row
# level had cost 0.37 to 0.41 ns and about 3 mW for hops of a few tens of
# microns.
set tile_limit 8
set tile_min 4
set half_limit 8
set tile_span 300
set driver_pitch 14.0
set line_gap 16.32
proc connect_loads {loads net} {
  foreach load $loads {
    set iterm [lindex $load 0]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

set root_net [add_driver clk_dsp_root $root_cell $middle [expr {$core_y0 + 4}] $clock_net]
# Centre groups: rows south and north of the centre, inner and outer.
set groups {}
for {set row 0} {$row < [llength $tile_rows]} {incr row} {
  lassign [lindex $tile_rows $row] kind y0 y1
  set row_y [expr {($y0 + $y1) / 2}]
  set group [expr {$row_y < $centre_y ? "south" : "north"}]_[expr {abs($row_y - $centre_y) > $clock_outer_um ? "outer" : "inner"}]
  dict lappend groups $group [list $row $kind $row_y]
}
set group_offset 0
set group_first [expr {$middle - 20 * ([dict size $groups] - 1) / 2.0}]
set half_count 0
dict for {group members} $groups {
  set group_net [add_driver clk_dsp_centre_$group $centre_cell [expr {$group_first + 20 * $group_offset}] [expr {$centre_y + 20}] $root_net]
  incr group_offset
  foreach member $members {
    lassign $member row kind row_y
    foreach half {west east} offset {-10 10} {
      if {$kind eq "spine"} {
        set half_columns [expr {$half eq "west" ? [lindex $west_columns end] : [lindex $east_columns 0]}]
        set half_x [expr {$half eq "west" ? ($spine_x0 + $middle) / 2 : ($middle + $spine_x1) / 2}]
      } else {
        set half_columns [expr {$half eq "west" ? $west_columns : $east_columns}]
        set outer_x [expr {$core_x0 + ([lindex $half_columns [expr {$half eq "west" ? 0 : "end"}]] + 0.5) * $tile_w}]
        set half_x [expr {($middle + $outer_x) / 2}]
      }
      set shares {}
      # Outermost tile first, so that a small tile joins the one inward of it.
      set carried {}
      set order [expr {$half eq "west" ? $half_columns : [lreverse $half_columns]}]
      foreach column $order {
        set loads $carried
        if {[dict exists $tile_loads [list $column $row]]} {
          lappend loads {*}[dict get $tile_loads [list $column $row]]
        }
        if {[llength $loads] < $tile_min && $column ne [lindex $order end]} {
          set carried $loads
          continue
        }
        set carried {}
        if {![llength $loads]} {
          continue
        }
        set part 0
        foreach share [split_pins $loads $tile_limit $tile_span $tile_min] {
          lappend shares [list clk_dsp_tile${row}_${column}_$part $share]
          incr part
        }
      }
      # A last share of fewer than tile_min leaf cells, left over by the
      # innermost tile, joins the share before it: a trunk net with one or
      # two leaf cells spent its stub allowance on the met3 hops of its run.
      if {[llength $shares] > 1 && [llength [lindex $shares end 1]] < $tile_min} {
        lassign [lindex $shares end-1] previous_name previous_share
        lassign [lindex $shares end] last_name last_share
        set joined {}
        set names [list $previous_name $last_name]
        foreach share [split_pins [concat $previous_share $last_share] $tile_limit $tile_span $tile_min] {
          set index [llength $joined]
          set name [expr {$index < 2 ? [lindex $names $index] : "${last_name}_$index"}]
          lappend joined [list $name $share]
        }
        set shares [concat [lrange $shares 0 end-2] $joined]
      }
      # The tile drivers of a half row stand in two lines, above and below
      # the row's middle height, offset by half a pitch, so that no two drops
      # share a track and the line is half as long.
      set tile_drivers {}
      set per_line [expr {([llength $shares] + 1) / 2}]
      set first [expr {$half_x - ($per_line - 1) * $driver_pitch / 2}]
      foreach entry $shares {
        lassign $entry name share
        set index [llength $tile_drivers]
        set line [expr {$index % 2}]
        set x [expr {$first + ($index / 2 + 0.5 * $line) * $driver_pitch}]
        set y [expr {$row_y + ($line ? $line_gap : -$line_gap) / 2}]
        connect_loads $share [add_driver $name $trunk_cell $x $y ""]
        lappend tile_drivers [list [[$block findInst $name] findITerm A] $x $y]
      }
      # Half-row drivers at the middle drive the runs to the tile drivers,
      # each to at most half_limit of them that stand side by side.
      set parts [expr {([llength $tile_drivers] + $half_limit - 1) / $half_limit}]
      for {set part 0} {$part < $parts} {incr part} {
        set share [lrange $tile_drivers [expr {$part * [llength $tile_drivers] / $parts}] [expr {($part + 1) * [llength $tile_drivers] / $parts - 1}]]
        set line [expr {$part % 2}]
        set x [expr {$middle + $offset * (1 + 1.4 * ($part / 2 + 0.5 * $line))}]
        set y [expr {$row_y + ($line ? $line_gap : -$line_gap) / 2}]
        connect_loads $share [add_driver clk_dsp_half${row}_${half}_$part $trunk_cell $x $y $group_net]
        incr half_count
      }
    }
  }
}
puts "clk_dsp tree: $half_count half-row drivers under [dict size $groups] centre drivers, $leaf_count leaf buffers"
$clock_net setSigType CLOCK
detailed_placement

# clk_ring
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -clk_nets clk_ring \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 40 -apply_ndr none
repair_clock_nets
global_connect

# timing repair
# The SDC is read again once the tree stands, so that clocks propagate and the
# port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_setup -repair_tns 100
repair_hold 0.1
detailed_placement
check_placement -verbose

# report
estimate_parasitics -placement
set report $report_dir/3_cts.rpt
report_wns -max > $report
report_tns -max >> $report
report_wns -min >> $report
report_tns -min >> $report
report_clock_skew >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
puts [read [open $report]]

write_stage 3_cts
