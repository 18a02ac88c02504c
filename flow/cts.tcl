source flow/setup.tcl
load_stage $flow_dir/2_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

proc add_buffer {name x y input_net} {
  global block dbu trunk_buffer
  set inst [odb::dbInst_create $block $trunk_buffer $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm X] connect $output_net
  return $output_net
}

# floorplan landmarks
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set spine_x0 [expr {[$core xMin] / double($dbu)}]
set spine_x1 [expr {[$core xMax] / double($dbu)}]
set middle [expr {($spine_x0 + $spine_x1) / 2}]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    if {$x1 < $middle} {
      set spine_x0 [expr {max($spine_x0, $x1)}]
    } else {
      set spine_x1 [expr {min($spine_x1, $x0)}]
    }
    lappend rows [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set rows [lsort -unique -real -index 0 $rows]
set west_split [expr {([$core xMin] / double($dbu) + $spine_x0) / 2}]
set east_split [expr {([$core xMax] / double($dbu) + $spine_x1) / 2}]
set band_bottom [list $core_y0]
set band_top {}
foreach row $rows {
  lappend band_top [lindex $row 0]
  lappend band_bottom [lindex $row 1]
}
lappend band_top $core_y1
set band_count [llength $band_bottom]

# sinks by band
# Each clock pin belongs to the nearest band in height, where its tap will
# stand.
proc nearest_band {y} {
  global band_bottom band_top
  set band 0
  set best 1e9
  for {set k 0} {$k < [llength $band_bottom]} {incr k} {
    set bottom [lindex $band_bottom $k]
    set top [lindex $band_top $k]
    set distance [expr {$y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0)}]
    if {$distance < $best} {
      set best $distance
      set band $k
    }
  }
  return $band
}

proc sinks_of {net} {
  global dbu
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set x [expr {$x / double($dbu)}]
      set y [expr {$y / double($dbu)}]
      lappend sinks [list $iterm $x $y [nearest_band $y]]
    }
  }
  return $sinks
}

# taps
# A group of sinks in one band is cut by x into tiles of at most 200 pins,
# and each tile gets a tap buffer in the middle of the band, driven by the
# given net. The tree builder later makes a leaf tree under every tap.
set tap_limit 200
proc hang_on_taps {net sinks prefix} {
  global tap_limit band_bottom band_top leaf_roots
  set by_band {}
  foreach sink $sinks {
    dict lappend by_band [lindex $sink 3] $sink
  }
  dict for {band members} $by_band {
    set band_y [expr {([lindex $band_bottom $band] + [lindex $band_top $band]) / 2}]
    set members [lsort -real -index 1 $members]
    set count [llength $members]
    set tiles [expr {($count + $tap_limit - 1) / $tap_limit}]
    for {set tile 0} {$tile < $tiles} {incr tile} {
      set part [lrange $members [expr {$tile * $count / $tiles}] [expr {($tile + 1) * $count / $tiles - 1}]]
      set x_sum 0.0
      foreach sink $part {
        set x_sum [expr {$x_sum + [lindex $sink 1]}]
      }
      set tap_net [add_buffer ${prefix}_tap${band}_$tile [expr {$x_sum / [llength $part]}] $band_y $net]
      foreach sink $part {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $tap_net
      }
      lappend leaf_roots [$tap_net getName]
    }
  }
}

# clock gates at their registers
# Each gate is moved to the centre of the clock pins that it drives, so that
# the tree behind it starts among its registers.
set clock_net [$block findNet clk_dsp]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [sinks_of [[$inst findITerm GCLK] getNet]]
  set x_sum 0.0
  set y_sum 0.0
  foreach sink $gated {
    set x_sum [expr {$x_sum + [lindex $sink 1]}]
    set y_sum [expr {$y_sum + [lindex $sink 2]}]
  }
  set count [llength $gated]
  $inst setLocation [expr {round($x_sum / $count * $dbu)}] [expr {round($y_sum / $count * $dbu)}]
}
detailed_placement

# trunk
# clk_dsp is rebuilt before the tree builder runs. A root buffer beside the
# south pin drives the met4 run up the spine to a buffer at each quarter
# height. Each of these drives two buffers in the middle of every band of its
# half, one for the west and one for the east half of the die, which drive
# the taps of their half band, and two gate buffers beside it, which drive
# the clock gates of its quarter. Gates thus take the clock one level before
# the taps, because the tree behind a gate is deeper than a tap's.
set gates {}
set sinks {}
foreach sink [sinks_of $clock_net] {
  if {[string match *sdlclkp* [[[[lindex $sink 0] getInst] getMaster] getName]]} {
    lappend gates $sink
  } else {
    lappend sinks $sink
  }
}

# sample registers
# The registers that the sample and scan input ports reach, and the last
# flop of each chain, stand in the southern bands close to the root, and
# would take the clock well before the output registers at the east edge.
# They get a tap of their own two buffers further down, which keeps all port
# registers near their mean arrival.
proc port_registers {patterns} {
  set found {}
  set seen {}
  set work {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend work [$bterm getNet]
      }
    }
  }
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        if {[$inst findITerm CLK] ne "NULL"} {
          dict set found [$inst findITerm CLK] 1
        }
      } elseif {![$master isBlock]} {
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
set sample_clocks [port_registers {bb* scan_in*}]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[[$driver getMaster] isSequential]} {
      dict set sample_clocks [$driver findITerm CLK] 1
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
set sample_sinks {}
set other_sinks {}
foreach sink $sinks {
  if {[dict exists $sample_clocks [lindex $sink 0]]} {
    lappend sample_sinks $sink
  } else {
    lappend other_sinks $sink
  }
}
set sinks $other_sinks

set leaf_roots {}
set root_net [add_buffer clk_dsp_root $middle [expr {$core_y0 + 4}] $clock_net]
set half_bands [expr {($band_count + 1) / 2}]
foreach quarter {south north} first [list 0 $half_bands] last [list [expr {$half_bands - 1}] [expr {$band_count - 1}]] {
  set quarter_y($quarter) [expr {([lindex $band_bottom $first] + [lindex $band_top $last]) / 2}]
  set quarter_net($quarter) [add_buffer clk_dsp_$quarter $middle $quarter_y($quarter) $root_net]
}
for {set k 0} {$k < $band_count} {incr k} {
  set band_y [expr {([lindex $band_bottom $k] + [lindex $band_top $k]) / 2}]
  set quarter [expr {$k < $half_bands ? "south" : "north"}]
  foreach half {west east} offset {-10 10} {
    set band_net [add_buffer clk_dsp_band${k}_$half [expr {$middle + $offset}] $band_y $quarter_net($quarter)]
    set own_sinks {}
    foreach sink $sinks {
      if {[lindex $sink 3] == $k && (([lindex $sink 1] < $middle) == ($half eq "west"))} {
        lappend own_sinks $sink
      }
    }
    hang_on_taps $band_net $own_sinks clk_dsp_band${k}_$half
    set own_samples {}
    foreach sink $sample_sinks {
      if {[lindex $sink 3] == $k && (([lindex $sink 1] < $middle) == ($half eq "west"))} {
        lappend own_samples $sink
      }
    }
    if {[llength $own_samples]} {
      set x_sum 0.0
      foreach sink $own_samples {
        set x_sum [expr {$x_sum + [lindex $sink 1]}]
      }
      set sample_x [expr {$x_sum / [llength $own_samples]}]
      set delay_net [add_buffer clk_dsp_band${k}_${half}_sample_delay0 $sample_x $band_y $band_net]
      set delay_net [add_buffer clk_dsp_band${k}_${half}_sample_delay1 $sample_x $band_y $delay_net]
      hang_on_taps $delay_net $own_samples clk_dsp_band${k}_${half}_sample
    }
  }
}

# gate buffers
# The tree builder makes the whole tree behind each gate.
set groups {}
foreach gate $gates {
  lassign $gate iterm x y band
  set quarter [expr {$band < $half_bands ? "south" : "north"}]
  set half [expr {$x < $middle ? "west" : "east"}]
  dict lappend groups "${quarter}_$half" $gate
}
dict for {group members} $groups {
  lassign [split $group _] quarter half
  set gate_x [expr {$middle + ($half eq "west" ? -30 : 30)}]
  set gate_net [add_buffer clk_dsp_gates_$group $gate_x $quarter_y($quarter) $quarter_net($quarter)]
  foreach gate $members {
    set iterm [lindex $gate 0]
    $iterm disconnect
    $iterm connect $gate_net
    lappend leaf_roots [[[[$iterm getInst] findITerm GCLK] getNet] getName]
  }
}
detailed_placement

# leaf trees
lappend leaf_roots clk_ring
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -clk_nets $leaf_roots \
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
