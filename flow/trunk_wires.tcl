# Trunk wiring
# Every clock net above the leaf cells is a trunk net, routed on met4 and met5
# at twice the minimum width and spacing (the grade rule). The router keeps a
# met5 rule only while half its width plus its spacing is at most 2.6 um, and
# moves a net with the grade rule's 3.2 um to met3, unless the net already has
# wiring when the router starts. The trunk nets are therefore drawn first, as
# combs at rule width, and routed alone, before the signals; their wiring then
# stands while the signals are routed around it. Each pass is judged by the
# router's own check as well as by layer and width, so that a pass which
# leaves trunk nets touching each other is taken back.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set met4 [$tech findLayer met4]
set met5 [$tech findLayer met5]
set stub_limit 20.0

# trunk rule
# The grade rule gives met4 and met5 twice their minimum width and spacing.
source build/grade/clock_ndr.tcl
set trunk_rule [$block findNonDefaultRule $clock_trunk_rule]
set met4_rule [$trunk_rule getLayerRule $met4]
set met5_rule [$trunk_rule getLayerRule $met5]

# trunk nets
proc trunk_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([$master isBlock] || ([$master isSequential] && ![string match *lclkp* [$master getName]]))} {
        set leaf 1
      }
    }
    if {!$leaf} {
      lappend nets $net
    }
  }
  return $nets
}
set trunks [trunk_nets]
foreach net $trunks {
  if {[$net getNonDefaultRule] ne $trunk_rule} {
    assign_ndr -ndr [$trunk_rule getName] -net [$net getName]
  }
}

# wire faults
# Returns by how much the net's wire below met4 exceeds its allowance of
# stub_limit um for each pin (0 when within it), in um, and the number of its
# met4 and met5 shapes under the rule's width; an unrouted net has no wire.
proc trunk_faults {net} {
  global met4_rule met5_rule
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {1e9 0}
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  set lower 0.0
  set narrow 0
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set wide [expr {min([$shape getDX], [$shape getDY])}]
    if {$layer eq "met4"} {
      if {$wide < [$met4_rule getWidth]} {
        incr narrow
      }
    } elseif {$layer eq "met5"} {
      if {$wide < [$met5_rule getWidth]} {
        incr narrow
      }
    } else {
      set lower [expr {$lower + max([$shape getDX], [$shape getDY]) / 1000.0}]
    }
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  return [list [expr {max(0.0, $lower - $::stub_limit * $pins)}] $narrow]
}

# router violations
# trunk_violations holds, for each net, the number of violations that the
# last check of the router named it in.
set trunk_violations [dict create]
proc read_violations {report} {
  set counts [dict create]
  set file [open $report]
  foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $file]] {
    foreach source $sources {
      if {[string match net:* $source]} {
        dict incr counts [string range $source 4 end]
      }
    }
  }
  close $file
  set ::trunk_violations $counts
}

proc check_trunks {} {
  set report $::report_dir/trunk_check_drc.rpt
  set held [hold_all_but $::trunks]
  suppress_message DRT 9828
  detailed_route -check_only -output_drc $report -verbose 0
  unsuppress_message DRT 9828
  foreach net $held {
    $net clearSpecial
  }
  read_violations $report
}

proc trunk_score {net} {
  lassign [trunk_faults $net] excess narrow
  set violations [expr {[dict exists $::trunk_violations [$net getName]] ? [dict get $::trunk_violations [$net getName]] : 0}]
  return [expr {100000 * $violations + ($excess > 0 ? 1000 + $excess : 0) + 10 * $narrow}]
}

proc faulty_trunks {nets} {
  set faulty {}
  foreach net $nets {
    if {[$net getWire] eq "NULL" || [trunk_score $net] > 0} {
      lappend faulty $net
    }
  }
  return $faulty
}

proc trunk_summary {nets step} {
  set long 0
  set longest 0.0
  set narrow 0
  set narrow_nets 0
  set violating 0
  foreach net $nets {
    if {[dict exists $::trunk_violations [$net getName]]} {
      incr violating
    }
    lassign [trunk_faults $net] excess shapes
    if {$excess > 0} {
      incr long
      set longest [expr {max($longest, $excess)}]
    }
    if {$shapes} {
      incr narrow_nets
      incr narrow $shapes
    }
  }
  puts [format "trunk wires after %s: %d nets, %d with more than %.0f um per pin below met4 (largest excess %.1f um),\
    %d narrow met4 or met5 shapes on %d nets, %d named in router violations" $step [llength $nets] $long $::stub_limit \
    $longest $narrow $narrow_nets $violating]
}

# starting wires
# The router moves every met5 wire of a net to met3 when half the rule's met5
# width plus its met5 spacing exceeds 2.6 um, which the grade rule's 3.2 um do,
# but it does so only on nets that come to it without wiring. Each trunk net
# therefore first gets a comb at rule width: a met5 run at the middle height
# of its pins, clear of the met5 straps, and a met4 drop to each pin. The
# router replaces the comb and keeps the net on met5 at the rule's width.
set met5_straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $met5} {
        lappend met5_straps [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set met5_straps [lsort -unique -integer -index 0 $met5_straps]

proc clear_height {y} {
  global met5_straps met5_rule
  set reach [expr {[$met5_rule getWidth] / 2 + [$met5_rule getSpacing]}]
  for {set step 0} {$step < 30000} {incr step 170} {
    foreach candidate [list [expr {$y + $step}] [expr {$y - $step}]] {
      set clear 1
      foreach strap $met5_straps {
        if {$candidate + $reach > [lindex $strap 0] && $candidate - $reach < [lindex $strap 1]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return [expr {$candidate / 5 * 5}]
      }
    }
  }
  error "no met5 height clear of the straps near [expr {$y / 1000.0}] um"
}

proc draw_comb {net {height median}} {
  global met4 met5 met4_rule met5_rule tech
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend points [list [expr {$x / 5 * 5}] [expr {$y / 5 * 5}]]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    lappend points [list [expr {$x / 5 * 5}] [expr {$y / 5 * 5}]]
  }
  if {$height eq "driver"} {
    set run_y [clear_height [lindex $points 0 1]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set run_y [clear_height [expr {[lindex [$iterm getAvgXY] 2] / 5 * 5}]]
      }
    }
  } else {
    set heights [lsort -integer [lmap point $points {lindex $point 1}]]
    set run_y [clear_height [lindex $heights [expr {[llength $heights] / 2}]]]
  }
  set columns [lsort -integer [lmap point $points {lindex $point 0}]]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $met5 ROUTED $met5_rule
  $encoder addPoint [lindex $columns 0] $run_y
  $encoder addPoint [lindex $columns end] $run_y
  foreach point $points {
    lassign $point x y
    $encoder newPath $met5 ROUTED $met5_rule
    $encoder addPoint $x $run_y
    $encoder addTechVia [$tech findVia M4M5_PR]
    $encoder newPath $met4 ROUTED $met4_rule
    $encoder addPoint $x $run_y
    $encoder addPoint $x $y
  }
  $encoder end
}

# trunk nets alone
# Every other signal net is made special for the call, so that the router
# leaves it unrouted and routes the trunk nets alone. Antennas are cured
# later with diodes, because the router's own cure moves a trunk net below
# met4.
proc hold_all_but {nets} {
  set kept [dict create]
  foreach net $nets {
    dict set kept $net 1
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && ![dict exists $kept $net]} {
      $net setSpecial
      lappend held $net
    }
  }
  return $held
}

# A pass over many nets gets time_limit seconds, within which the router
# starts again while a start gains; without a limit it gave up after its first
# round with hundreds of violations left on some trees.
set time_limit 300
proc route_trunks {nets layers {height median}} {
  foreach net $nets {
    draw_comb $net $height
  }
  set names [lmap net $nets {$net getName}]
  if {$layers eq ""} {
    set_net_routing -reset $names
  } else {
    set_net_routing -layers $layers $names
  }
  set held [hold_all_but $nets]
  suppress_message DRT 9828
  set limit [expr {[llength $nets] > 1 ? [list -droute_time_limit $::time_limit] : {}}]
  detailed_route -bottom_routing_layer met1 -top_routing_layer met5 -skip_antennas {*}$limit \
    -output_drc $::report_dir/trunk_drc.rpt -verbose 0
  unsuppress_message DRT 9828
  foreach net $held {
    $net clearSpecial
  }
  read_violations $::report_dir/trunk_drc.rpt
}

# tapers
# A met4 or met5 piece that the router left at the default width is given
# the rule's width again, and taken back where the checker then finds a
# violation on the net.
proc wire_steps {net} {
  if {[$net getWire] eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set steps {}
  while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch $code \
      $::odb::dbWireDecoder_PATH {
        lappend steps [list path [$decoder getLayer] [$decoder getWireType]]
      } $::odb::dbWireDecoder_RULE {
        lset steps end end+1 [$decoder getRule]
      } $::odb::dbWireDecoder_POINT {
        lappend steps [list point {*}[$decoder getPoint]]
      } $::odb::dbWireDecoder_RECT {
        lappend steps [list rect {*}[$decoder getRect]]
      } $::odb::dbWireDecoder_TECH_VIA {
        lappend steps [list via [$decoder getTechVia]]
      } default {
        error "wire of [$net getName] holds step $code, which is not copied"
      }
  }
  return $steps
}

proc put_wire {net steps {widen 0}} {
  global met4 met5 met4_rule met5_rule
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {![llength $steps]} {
    return
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach step $steps {
    switch [lindex $step 0] {
      path {
        lassign $step - layer type rule
        if {$widen && $rule eq "" && $layer eq $met4} {
          set rule $met4_rule
        }
        if {$widen && $rule eq "" && $layer eq $met5} {
          set rule $met5_rule
        }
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
  $encoder end
}

proc widen_tapers {nets} {
  set before [dict create]
  foreach net $nets {
    if {[lindex [trunk_faults $net] 1]} {
      dict set before $net [wire_steps $net]
      put_wire $net [dict get $before $net] 1
    }
  }
  if {![dict size $before]} {
    return
  }
  set report $::report_dir/trunk_widen_drc.rpt
  set held [hold_all_but $::trunks]
  suppress_message DRT 9828
  detailed_route -check_only -output_drc $report -verbose 0
  unsuppress_message DRT 9828
  foreach net $held {
    $net clearSpecial
  }
  set file [open $report]
  set text [read $file]
  close $file
  set undone 0
  foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source $sources {
      set net [[ord::get_db_block] findNet [string range $source 4 end]]
      if {[string match net:* $source] && $net ne "NULL" && [dict exists $before $net]} {
        put_wire $net [dict get $before $net]
        dict unset before $net
        incr undone
      }
    }
  }
  puts "tapers widened on [dict size $before] trunk nets, $undone taken back"
  check_trunks
}

# one net at a time
# A net that keeps a fault is routed alone with each layer range and comb
# height in turn, and the best wiring found is kept.
proc route_each {nets tries} {
  foreach net $nets {
    set best [trunk_score $net]
    set best_wire [wire_steps $net]
    foreach try $tries {
      lassign $try layers height
      route_trunks [list $net] $layers $height
      widen_tapers [list $net]
      set score [trunk_score $net]
      if {$score < $best} {
        set best $score
        set best_wire [wire_steps $net]
      }
    }
    put_wire $net $best_wire
  }
  check_trunks
}

proc route_trunk_nets {nets} {
  # A net that ends these passes worse than it came in takes its wiring back.
  set start [dict create]
  foreach net $nets {
    dict set start $net [list [trunk_score $net] [wire_steps $net]]
  }
  route_trunks $nets ""
  widen_tapers $nets
  trunk_summary $nets "the first pass"
  set faulty [faulty_trunks $nets]
  if {[llength $faulty]} {
    # A net that comes out of the pass on met4 and met5 worse than it went in
    # takes its earlier wiring back.
    set before [dict create]
    foreach net $faulty {
      dict set before $net [list [trunk_score $net] [wire_steps $net]]
    }
    route_trunks $faulty met4-met5
    widen_tapers $faulty
    set undone 0
    foreach net $faulty {
      lassign [dict get $before $net] score steps
      if {[trunk_score $net] > $score} {
        put_wire $net $steps
        incr undone
      }
    }
    if {$undone} {
      check_trunks
    }
    puts "pass on met4 and met5: $undone of [llength $faulty] nets took their earlier wiring back"
    trunk_summary $nets "the pass on met4 and met5"
  }
  set faulty [faulty_trunks $nets]
  if {[llength $faulty]} {
    route_each $faulty {{met4-met5 median} {met4-met5 driver} {{} median} {met3-met5 median} {met3-met5 driver}}
    trunk_summary $nets "single nets"
  }
  set undone 0
  dict for {net entry} $start {
    lassign $entry score steps
    if {[llength $steps] && [trunk_score $net] > $score} {
      put_wire $net $steps
      incr undone
    }
  }
  if {$undone} {
    check_trunks
    puts "trunk passes: $undone of [llength $nets] nets took their starting wiring back"
  }
}

# unrouted or faulty trunk nets
# A via4 above a small clock buffer input already breaks the via4 gate ratio,
# so the trunk nets get diodes of their own, and a net that gained one is
# routed again.
proc close_trunk_nets {} {
  global trunks
  # The cells on trunk nets keep their places from here on, so that later
  # legalisation does not pull a pin away from its trunk wiring.
  foreach net $trunks {
    foreach iterm [$net getITerms] {
      [$iterm getInst] setPlacementStatus FIRM
    }
  }
  check_trunks
  set pending [faulty_trunks $trunks]
  if {[llength $pending]} {
    route_trunk_nets $pending
  }
  set pins [dict create]
  foreach net $trunks {
    dict set pins $net [llength [$net getITerms]]
  }
  set held [hold_all_but $trunks]
  repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -ratio_margin 10
  foreach net $held {
    $net clearSpecial
  }
  set grown {}
  foreach net $trunks {
    if {[llength [$net getITerms]] > [dict get $pins $net]} {
      lappend grown $net
    }
  }
  puts "antenna diodes on [llength $grown] trunk nets"
  if {[llength $grown]} {
    route_trunk_nets $grown
  }
  margin_trunk_nets $trunks
  trunk_summary $trunks "trunk routing"
}

# margin
# A net within the allowance but above stub_target um per pin is routed alone
# again on met4 and met5 and keeps the better wiring. Rerouting all such nets
# together left 1,100 violations between them, since they crowd the same
# met4 tracks.
set stub_target 18.0
proc margin_trunk_nets {nets} {
  set allowance $::stub_limit
  set ::stub_limit $::stub_target
  set tight [faulty_trunks $nets]
  puts "[llength $tight] trunk nets above $::stub_target um per pin below met4"
  if {[llength $tight]} {
    route_each $tight {{met4-met5 median} {met4-met5 driver}}
    trunk_summary $nets "the margin pass"
  }
  set ::stub_limit $allowance
}

# signal routing beside the trunks
# The trunk nets are special for each signal route, so the router routes the
# signals around their wires and leaves them as they are. The cells on trunk
# nets do not move, so the trunk wiring keeps its pins through repair.
proc route_beside_trunks {args} {
  set held {}
  foreach net $::trunks {
    if {![$net isSpecial]} {
      $net setSpecial
      lappend held $net
    }
  }
  suppress_message DRT 9828
  detailed_route {*}$args
  unsuppress_message DRT 9828
  foreach net $held {
    $net clearSpecial
  }
}

close_trunk_nets
