set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/eco"}]
set png_prefix [expr {[info exists ::env(PICTURE_PREFIX)] ? $::env(PICTURE_PREFIX) : "$eco_dir/eco"}]

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_lef
read_def $eco_dir/5_final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# changed nets, grouped by the tie net of the cluster they use
set names {}
set channel [open $eco_dir/eco_nets.txt]
foreach line [split [read $channel] \n] {
  # split on blanks, since a list read would drop the escapes of bus names
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words]} {
    lappend names [lindex $words 0]
  }
}
close $channel
if {![llength $names]} {
  error "no changed net in $eco_dir/eco_nets.txt"
}

# one picture around each group of changed nets that lie together
set boxes {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the layout"
  }
  if {[$net getWire] eq "NULL"} {
    # a tie net whose spares all left it keeps only its driver
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    error "changed net $name has no wiring"
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  lappend boxes [list $name [expr {[lindex $xs 0] / double($dbu)}] [expr {[lindex $ys 0] / double($dbu)}] \
    [expr {[lindex $xs end] / double($dbu)}] [expr {[lindex $ys end] / double($dbu)}]]
}
set groups {}
foreach entry $boxes {
  lassign $entry name x0 y0 x1 y1
  set joined 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] members gx0 gy0 gx1 gy1
    if {$x0 < $gx1 + 20 && $x1 > $gx0 - 20 && $y0 < $gy1 + 20 && $y1 > $gy0 - 20} {
      lset groups $index [list [concat $members $name] [expr {min($x0, $gx0)}] [expr {min($y0, $gy0)}] \
        [expr {max($x1, $gx1)}] [expr {max($y1, $gy1)}]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend groups [list [list $name] $x0 $y0 $x1 $y1]
  }
}

# The picture session drops every other net's wiring, so that only the
# changed nets are drawn over the cells; nothing is written back.
foreach net [$block getNets] {
  if {[$net getName] ni $names && [$net getWire] ne "NULL" && ![$net isSpecial]} {
    odb::dbWire_destroy [$net getWire]
  }
}

set count 0
foreach group $groups {
  lassign $group members x0 y0 x1 y1
  set margin [expr {max(10.0, 0.1 * max($x1 - $x0, $y1 - $y0))}]
  set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  set span [expr {max($x1 - $x0, $y1 - $y0) + 2 * $margin}]
  save_image -area $area -resolution [expr {$span / 900.0}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    ${png_prefix}_$count.png
  puts "eco picture $count: [join $members {, }] in [format {%.1f %.1f %.1f %.1f} {*}$area]"
  incr count
}
