set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# clock of each scan flop
# The clock net is followed back through buffers, inverters and clock gates
# to its port; a gated clock belongs to its master, and every inversion on the
# way or a falling-edge flop puts the flop in a group of its own.
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {__(clk)?inv} $master_name]} {
      set inverted [expr {!$inverted}]
    }
    set input ""
    foreach pin {CLK A} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
        set input $candidate
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set groups {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__se?df} $master_name]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq ""} {
    error "scan flop [$inst getName] has no clock port behind it"
  }
  lassign $source port inverted
  if {[regexp {__sdfrtn} $master_name]} {
    set inverted [expr {!$inverted}]
  }
  lassign [$inst getLocation] x y
  dict lappend groups "$port [expr {$inverted ? "fall" : "rise"}]" [list $inst $x $y]
}

# chains per group
# Chains are shared out in proportion to each group's flops (largest
# remainder, at least one each), so lengths stay close across groups.
set total 0
dict for {key members} $groups {
  incr total [llength $members]
}
if {[dict size $groups] > $chain_count} {
  error "[dict size $groups] clock groups for $chain_count chains"
}
set shares {}
set given 0
dict for {key members} $groups {
  set exact [expr {double($chain_count) * [llength $members] / $total}]
  set whole [expr {max(1, int($exact))}]
  dict set shares $key $whole
  lappend remainders [list $key [expr {$exact - $whole}]]
  incr given $whole
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $chain_count} {
    break
  }
  dict incr shares [lindex $entry 0]
  incr given
}
if {$given != $chain_count} {
  error "chain share came to $given"
}

# order by location
# Each chain takes a vertical strip of equal count, runs north up the strip's
# west half and back south down its east half, so both ends are at the south
# edge where the scan pins are.
set chains {}
dict for {key members} $groups {
  set strips [dict get $shares $key]
  set sorted [lsort -integer -index 1 $members]
  set count [llength $sorted]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set part [lrange $sorted $first $last]
    set half [expr {[llength $part] / 2}]
    set up [lsort -integer -index 2 [lrange $part 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $part $half end]]
    set order {}
    foreach member [concat $up $down] {
      lappend order [lindex $member 0]
    }
    lappend chains [list $key $order]
  }
}

# chain ends
# scan_out is seen in func mode, where the RTL ties it low. Each chain
# therefore ends on the member nearest its south end that the reset of its
# own domain clears or sets and whose output drives no port. A data register
# without reset there leaves scan_out unknown until data has passed through.
set domain_reset {clk_dsp rst_dsp_n clk_ring rst_ring_n}

proc ports_behind {net} {
  global ports_behind_net
  if {[info exists ports_behind_net($net)]} {
    return $ports_behind_net($net)
  }
  set ports_behind_net($net) {}
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [[$inst getMaster] isSequential]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend ports {*}[ports_behind [$input getNet]]
      }
    }
  }
  set ports_behind_net($net) [lsort -unique $ports]
  return $ports_behind_net($net)
}

proc can_end_chain {inst reset_port} {
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net ne "NULL" && [llength [$q_net getBTerms]] > 0} {
    return 0
  }
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"
        && $reset_port in [ports_behind [$iterm getNet]]} {
      return 1
    }
  }
  return 0
}

proc output_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

proc chain_enders {order reset_port} {
  set enders {}
  foreach inst $order {
    if {[can_end_chain $inst $reset_port]} {
      lappend enders $inst
    }
  }
  return $enders
}

# A strip that holds data registers alone has no member that can end its
# chain. It takes the nearest such member of another chain of its clock group
# that keeps one of its own, and gives that chain its own member nearest the
# one taken, so that the chain lengths stay within one flop.
set chain_total [llength $chains]
for {set i 0} {$i < $chain_total} {incr i} {
  lassign [lindex $chains $i] key order
  set reset_port [dict get $domain_reset [lindex $key 0]]
  if {[llength [chain_enders $order $reset_port]]} {
    continue
  }
  lassign [[lindex $order end] getLocation] south_x south_y
  set borrowed ""
  for {set j 0} {$j < $chain_total} {incr j} {
    lassign [lindex $chains $j] other_key other_order
    if {$j == $i || $other_key ne $key} {
      continue
    }
    set enders [chain_enders $other_order $reset_port]
    if {[llength $enders] < 2} {
      continue
    }
    foreach inst $enders {
      lassign [$inst getLocation] x y
      set gap [expr {abs($x - $south_x) + abs($y - $south_y)}]
      if {$borrowed eq "" || $gap < $borrowed_gap} {
        set borrowed $inst
        set borrowed_gap $gap
        set lender $j
      }
    }
  }
  if {$borrowed eq ""} {
    continue
  }
  lassign [$borrowed getLocation] borrowed_x borrowed_y
  set given ""
  foreach inst $order {
    lassign [$inst getLocation] x y
    set gap [expr {abs($x - $borrowed_x) + abs($y - $borrowed_y)}]
    if {$given eq "" || $gap < $given_gap} {
      set given $inst
      set given_gap $gap
    }
  }
  lassign [lindex $chains $lender] other_key other_order
  lset other_order [lsearch -exact $other_order $borrowed] $given
  lset chains $lender [list $other_key $other_order]
  lset chains $i [list $key [concat [lsearch -all -inline -not -exact $order $given] [list $borrowed]]]
  puts [format "chain %d takes its end %s from chain %d, %.1f um from its south end, and gives it %s" $i \
    [$borrowed getName] $lender [expr {double($borrowed_gap) / $dbu}] [$given getName]]
}

# stitch
set report [open $report_dir/scan_chains.rpt w]
set index 0
foreach chain $chains {
  lassign $chain key order

  set reset_port [dict get $domain_reset [lindex $key 0]]
  lassign [[lindex $order end] getLocation] south_x south_y
  set end ""
  foreach inst $order {
    if {![can_end_chain $inst $reset_port]} {
      continue
    }
    lassign [$inst getLocation] x y
    set gap [expr {abs($x - $south_x) + abs($y - $south_y)}]
    if {$end eq "" || $gap < $end_gap} {
      set end $inst
      set end_gap $gap
    }
  }
  if {$end eq ""} {
    error "chain $index has no flop reset by $reset_port that can drive scan_out"
  }
  set order [lsearch -all -inline -not -exact $order $end]
  lappend order $end

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan port pair $index"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $order {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $net
    set net [output_net $block $inst]
  }

  # the tie that holds scan_out low in the netlist is replaced by the chain
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      set in_use 0
      foreach other [$driver getITerms] {
        if {[$other getNet] ne "NULL" && [$other isOutputSignal]} {
          set in_use 1
        }
      }
      if {!$in_use} {
        odb::dbInst_destroy $driver
      }
    }
    $scan_out disconnect
    odb::dbNet_destroy $old_net
  }
  $scan_out connect $net

  lassign [[lindex $order end] getLocation] end_x end_y
  puts $report [format "chain %2d clock %-8s edge %s length %5d first %s last %s at (%.1f, %.1f)" $index \
    [lindex $key 0] [lindex $key 1] [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName] \
    [expr {double($end_x) / $dbu}] [expr {double($end_y) / $dbu}]]
  incr index
}
close $report
puts [read [open $report_dir/scan_chains.rpt]]
