# spare cell clusters
# Sourced by the placement after global placement. Each cluster is two rows of
# cells at its site, every input on one of the cluster's two tie nets, outputs
# open. The cells are dont_touch, so repair never sizes or removes them, and
# FIRM once legalized, so later legalizations move other cells around them.

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_pitch [env_or SPARE_PITCH 140.0]
set spare_keepout_margin 20.0

# kind, master, tie net of its inputs, row of the cluster
set spare_kinds {
  {flop  sdfrtp_1 lo 0}
  {xor2  xor2_2   lo 0}
  {mux2  mux2_2   lo 0}
  {inv_0 inv_2    lo 1}
  {inv_1 inv_2    lo 1}
  {buf   buf_4    lo 1}
  {nand2_0 nand2_2 hi 1}
  {nand2_1 nand2_2 hi 1}
  {nor2_0 nor2_2  hi 1}
  {nor2_1 nor2_2  hi 1}
  {aoi21 a21oi_2  hi 1}
  {oai21 o21ai_2  hi 1}
  {tie   conb_1   -  1}
}

# macro rows and spine
set core [$spare_block getCoreArea]
set core_x0 [expr {[$core xMin] / double($spare_dbu)}]
set core_y0 [expr {[$core yMin] / double($spare_dbu)}]
set core_x1 [expr {[$core xMax] / double($spare_dbu)}]
set core_y1 [expr {[$core yMax] / double($spare_dbu)}]
set macro_boxes {}
set row_spans {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    lappend macro_boxes [list [expr {$x0 / double($spare_dbu)}] [expr {$y0 / double($spare_dbu)}] \
      [expr {$x1 / double($spare_dbu)}] [expr {$y1 / double($spare_dbu)}]]
  }
}
foreach box $macro_boxes {
  set key [format %.0f [lindex $box 1]]
  dict set row_spans $key [list [lindex $box 1] [lindex $box 3]]
}
set row_spans [lsort -real -index 0 [dict values $row_spans]]
set spine_x0 0.0
set spine_x1 $core_x1
set core_mid [expr {($core_x0 + $core_x1) / 2}]
foreach box $macro_boxes {
  if {[lindex $box 2] < $core_mid && [lindex $box 2] > $spine_x0} {
    set spine_x0 [lindex $box 2]
  }
  if {[lindex $box 0] > $core_mid && [lindex $box 0] < $spine_x1} {
    set spine_x1 [lindex $box 0]
  }
}

# keepouts: macros with their halo, soft blockages, and the gcells that
# overflowed in the first global route of the release layout
set keepouts {}
set spare_halo [expr {[info exists macro_halo] ? $macro_halo : 10}]
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $spare_halo}] [expr {$y0 - $spare_halo}] [expr {$x1 + $spare_halo}] [expr {$y1 + $spare_halo}]]
}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [expr {[$box xMin] / double($spare_dbu)}] [expr {[$box yMin] / double($spare_dbu)}] \
    [expr {[$box xMax] / double($spare_dbu)}] [expr {[$box yMax] / double($spare_dbu)}]]
}
set hot_file [open $spare_keepout]
foreach line [split [read $hot_file] \n] {
  if {[regexp {^\s*([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s*$} $line -> x0 y0 x1 y1]} {
    lappend keepouts [list [expr {$x0 - $spare_keepout_margin}] [expr {$y0 - $spare_keepout_margin}] \
      [expr {$x1 + $spare_keepout_margin}] [expr {$y1 + $spare_keepout_margin}]]
  }
}
close $hot_file

# nominal sites: one line along the middle of each band, three rows in the
# spine beside each macro row
set band_edges [list $core_y0]
foreach span $row_spans {
  lappend band_edges [lindex $span 0] [lindex $span 1]
}
lappend band_edges $core_y1
set sites {}
foreach {y0 y1} $band_edges {
  set low [expr {$y0 == $core_y0 ? $y0 : $y0 + $spare_halo}]
  set high [expr {$y1 == $core_y1 ? $y1 : $y1 - $spare_halo}]
  set y [expr {($low + $high) / 2}]
  set count [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
  set step [expr {($core_x1 - $core_x0) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    lappend sites [list [expr {$core_x0 + ($i + 0.5) * $step}] $y $low $high]
  }
}
# A spine wider than about 400 um takes as many evenly spaced columns as the
# level's description gives, so that no cell of it is 200 um from a cluster.
if {[info exists spine_spare_columns]} {
  set spine_columns {}
  for {set i 0} {$i < $spine_spare_columns} {incr i} {
    lappend spine_columns [expr {$spine_x0 + ($i + 0.5) * ($spine_x1 - $spine_x0) / $spine_spare_columns}]
  }
} else {
  set spine_columns [list [expr {$spine_x0 + 100}] [expr {$spine_x1 - 100}]]
}
foreach span $row_spans {
  lassign $span y0 y1
  set height [expr {$y1 - $y0}]
  foreach x $spine_columns {
    foreach fraction {0.1667 0.5 0.8333} {
      lappend sites [list $x [expr {$y0 + $fraction * $height}] $y0 $y1]
    }
  }
}

proc spare_clear {x0 y0 x1 y1} {
  foreach box $::keepouts {
    lassign $box kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
      return 0
    }
  }
  return [expr {$x0 >= $::core_x0 && $x1 <= $::core_x1}]
}

# each site moves to the nearest offset whose cluster box, 26 x 6 um, is clear
set offsets {}
foreach dx {0 -15 15 -30 30 -45 45 -60 60} {
  foreach dy {0 -15 15 -30 30 -45 45} {
    lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
  }
}
set offsets [lsort -integer -index 0 $offsets]
set clusters {}
foreach site $sites {
  lassign $site x y low high
  set placed 0
  foreach offset $offsets {
    set cx [expr {$x + [lindex $offset 1]}]
    set cy [expr {$y + [lindex $offset 2]}]
    if {$cy - 3 < $low || $cy + 3 > $high} {
      continue
    }
    if {[spare_clear [expr {$cx - 13}] [expr {$cy - 3}] [expr {$cx + 13}] [expr {$cy + 3}]]} {
      lappend clusters [list $cx $cy]
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "spare site at [format %.1f $x] [format %.1f $y] has no clear place"
  }
}

# cells
set spare_db [ord::get_db]
set spare_insts {}
set index 0
foreach cluster $clusters {
  lassign $cluster cx cy
  set prefix [format spare_c%02d $index]
  set tie_nets [dict create \
    lo [odb::dbNet_create $spare_block ${prefix}_lo] \
    hi [odb::dbNet_create $spare_block ${prefix}_hi]]
  set row_x [dict create 0 [expr {$cx - 11}] 1 [expr {$cx - 11}]]
  foreach kind $spare_kinds {
    lassign $kind name master tie row
    set cell [$spare_db findMaster sky130_fd_sc_hd__$master]
    set inst [odb::dbInst_create $spare_block $cell ${prefix}_$name]
    set x [dict get $row_x $row]
    set y [expr {$cy - 2.72 + 2.72 * $row}]
    $inst setLocation [expr {round($x * $spare_dbu)}] [expr {round($y * $spare_dbu)}]
    $inst setPlacementStatus PLACED
    dict set row_x $row [expr {$x + [$cell getWidth] / double($spare_dbu)}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$name eq "tie"} {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "LO"} { $iterm connect [dict get $tie_nets lo] }
        if {$pin eq "HI"} { $iterm connect [dict get $tie_nets hi] }
      } elseif {[$iterm isInputSignal]} {
        $iterm connect [dict get $tie_nets $tie]
      }
    }
    lappend spare_insts $inst
  }
  incr index
}
global_connect
set_dont_touch [get_cells spare_c*]
set_dont_touch [get_nets spare_c*]
puts "spares: [llength $clusters] clusters, [llength $spare_insts] cells"
