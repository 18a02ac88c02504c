source flow/setup.tcl
set base_dir [env_or ECO_BASE build/flow]
set change_list [env_or ECO_LIST eco/rehearsal.eco]
set eco_dir [env_or ECO_DIR build/eco]
set check_only [env_or ECO_CHECK_ONLY 0]
file mkdir $eco_dir

# The scratch session starts from the DEF, because routing a design read from
# the database crashes the router once its nets have been made special.
read_physical_views
read_def $base_dir/5_final.def
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# router checks of the base, against which the changed layout is judged
if {!$check_only} {
  set base_antennas [check_antennas -report_file $eco_dir/base_antenna.rpt]
  set_layers
  suppress_message DRT 9828
  detailed_route -check_only -bottom_routing_layer met1 -top_routing_layer met5 \
    -output_drc $eco_dir/base_drc.rpt -verbose 0
  unsuppress_message DRT 9828
  set file [open $eco_dir/base_drc.rpt]
  set base_violations [llength [regexp -all -inline -line {^\s*srcs:} [read $file]]]
  close $file
  set channel [open $eco_dir/eco_base_checks.txt w]
  puts $channel "$base_violations $base_antennas"
  close $channel
}

set failures {}
proc reject {message} {
  lappend ::failures $message
  puts "reject: $message"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [pin_name $iterm]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# spare cells
# A spare is named spare_cNN_KIND, and while it is spare every input lies on
# its cluster's tie net: HI for the NAND, NOR and AND-OR kinds, LO for the rest.
proc spare_tie {inst} {
  if {![regexp {^spare_c([0-9]+)_(.+)$} [$inst getName] -> cluster kind]} {
    return ""
  }
  if {[regexp {^(nand2|nor2|aoi21|oai21)} $kind]} {
    return spare_c${cluster}_hi
  }
  return spare_c${cluster}_lo
}

proc is_spare {inst} {
  return [expr {[spare_tie $inst] ne "" && ![string match *_tie [$inst getName]]}]
}

proc spare_in_base {inst} {
  set tie [spare_tie $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [$net getName] ne $tie} {
        reject "[pin_name $iterm] is not on the tie net $tie, so [$inst getName] is not spare in the base"
      }
    } elseif {$net ne "NULL" && [llength [net_pins $net]] > 1} {
      reject "[pin_name $iterm] drives [$net getName], so [$inst getName] is not spare in the base"
    }
  }
}

# trunk nets
# A clock net that reaches no register or macro clock pin is a trunk net, held
# at double width on met4 and met5 by the trunk routing, which this change
# must not undo.
proc is_trunk {net} {
  if {[$net getSigType] ne "CLOCK"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[$master isBlock]} {
      return 0
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match *lclkp* [$master getName]]} {
      return 0
    }
  }
  return 1
}

# change list
# Only pin edits are taken. A line that would add, remove, move or resize a
# cell is refused by name, and any other line is refused as unparsed.
# Several lists are read in the order given, as one change.
set edits {}
foreach list_file $change_list {
  set file [open $list_file]
  set number 0
  foreach line [split [read $file] \n] {
    incr number
    set text [string trim [regsub {(^|\s)#.*$} $line ""]]
    if {$text eq ""} {
      continue
    }
    set words [regexp -all -inline {\S+} $text]
    set command [lindex $words 0]
    set counts {create_net 2 disconnect 3 connect 4}
    if {[dict exists $counts $command]} {
      if {[llength $words] != [dict get $counts $command]} {
        reject "line $number of $list_file: '$text' has the wrong number of words"
      } else {
        lappend edits [list "$number of [file tail $list_file]" {*}$words]
      }
    } elseif {[regexp {^(create_inst|create_cell|delete_inst|delete_cell|remove_cell|remove_inst|move_inst|move_cell|place_inst|place_cell|size_cell|resize_cell|replace_cell|swap_master|insert_buffer|remove_buffer)$} $command]} {
      reject "line $number of $list_file: '$text' changes a cell, and a metal-only change may only change connections"
    } else {
      reject "line $number of $list_file: '$text' is not an edit (create_net, disconnect, connect)"
    }
  }
  close $file
}
puts "change list $change_list: [llength $edits] edits"

# names and base state
set used_spares [dict create]
foreach edit $edits {
  lassign $edit number command first pin
  if {$command eq "create_net"} {
    continue
  }
  set inst [$block findInst $first]
  if {$inst eq "NULL"} {
    reject "line $number: no instance $first"
    continue
  }
  if {[$inst findITerm $pin] eq "NULL"} {
    reject "line $number: $first has no pin $pin"
    continue
  }
  if {[string match *_tie $first] && [spare_tie $inst] ne ""} {
    reject "line $number: the tie cell $first keeps its outputs on its tie nets"
  }
  if {[is_spare $inst]} {
    dict set used_spares $inst 1
  }
}
foreach inst [dict keys $used_spares] {
  spare_in_base $inst
}

# edits
set touched [dict create]
set before [dict create]
set created {}
set disconnected_inputs [dict create]
proc touch {net} {
  if {![dict exists $::touched $net]} {
    dict set ::touched $net 1
    dict set ::before $net [net_pins $net]
  }
}

foreach edit $edits {
  lassign $edit number command first pin net_name
  if {$command eq "create_net"} {
    if {[$block findNet $first] ne "NULL"} {
      reject "line $number: net $first exists already"
      continue
    }
    set net [odb::dbNet_create $block $first]
    $net setSigType SIGNAL
    lappend created $net
    touch $net
    continue
  }
  set inst [$block findInst $first]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    continue
  }
  set iterm [$inst findITerm $pin]
  set spare [is_spare $inst]
  if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
    reject "line $number: [pin_name $iterm] is a supply pin"
    continue
  }
  if {$command eq "disconnect"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      reject "line $number: [pin_name $iterm] is not connected"
      continue
    }
    if {[is_trunk $net]} {
      reject "line $number: [$net getName] is a clock trunk net"
      continue
    }
    touch $net
    $iterm disconnect
    if {[$iterm isInputSignal]} {
      dict set disconnected_inputs $iterm $number
    }
  } else {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      reject "line $number: no net $net_name"
      continue
    }
    if {[$iterm getNet] ne "NULL"} {
      reject "line $number: [pin_name $iterm] is still on [[$iterm getNet] getName]"
      continue
    }
    if {[is_trunk $net]} {
      reject "line $number: $net_name is a clock trunk net"
      continue
    }
    if {[$iterm isOutputSignal] && !$spare} {
      reject "line $number: [pin_name $iterm] is an output of a cell that is not spare, which may only be left open"
      continue
    }
    touch $net
    $iterm connect $net
    dict unset disconnected_inputs $iterm
  }
}

# the edited netlist
# Every net keeps one driver, every input that was taken off a net is put on
# another, and a spare that drives a live input has an input off its tie net,
# so that no live input is held at the tie level.
dict for {iterm number} $disconnected_inputs {
  reject "line $number: [pin_name $iterm] is left open"
}
set changed {}
dict for {net -} $touched {
  if {[net_pins $net] ne [dict get $before $net]} {
    lappend changed $net
  }
  set drivers {}
  set ports 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr ports
    } else {
      incr loads
    }
  }
  if {[llength $drivers] + $ports > 1} {
    reject "[$net getName] has [expr {[llength $drivers] + $ports}] drivers"
  } elseif {$loads && [llength $drivers] + $ports == 0} {
    reject "[$net getName] has loads and no driver"
  }
  set driver [lindex $drivers 0]
  if {[llength $drivers] == 1 && [is_spare [$driver getInst]]} {
    set spare [$driver getInst]
    set live 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_spare [$iterm getInst]]} {
        incr live
      }
    }
    set tied 1
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne [spare_tie $spare]} {
        set tied 0
      }
    }
    if {$live && $tied} {
      reject "[pin_name $driver] drives [$net getName] with every input of [$spare getName] still on its tie net"
    }
  }
}

set summary [open $eco_dir/eco_changes.txt w]
proc note {text} {
  puts $text
  puts $::summary $text
  flush $::summary
}
note "change list $change_list: [llength $edits] edits"
foreach edit $edits {
  note "  [join [lrange $edit 1 end]]"
}
note "spares used: [lsort [lmap inst [dict keys $used_spares] {$inst getName}]]"
if {[llength $failures]} {
  note "ECO CHECK FAIL: [llength $failures] faults"
  foreach failure $failures {
    note "  $failure"
  }
  exit 1
}
note "changed nets, whose pins the list changes: [llength $changed]"
foreach net $changed {
  note "  [$net getName]: [llength [dict get $before $net]] pins before, [llength [net_pins $net]] after"
}
if {$check_only} {
  note "ECO CHECK PASS"
  exit 0
}

# held wiring
# The router moves wires of other nets to make way, whatever their wire type,
# but leaves special wiring alone. Every other routed net therefore becomes
# special, with its wire copied shape by shape into special wiring on the same
# layers, widths and vias, so that only the changed nets are routed.
set is_changed [dict create]
set base_length [dict create]
foreach net $changed {
  dict set is_changed $net 1
  dict set base_length $net 0.0
  if {[$net getWire] ne "NULL"} {
    dict set base_length $net [expr {[[$net getWire] getLength] / 1000.0}]
    odb::dbWire_destroy [$net getWire]
  }
}
proc held_wiring {} {
  set count 0
  set sum 0
  foreach net $::held {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr count
        incr sum [expr {[$box xMin] + 3 * [$box yMin] + 7 * [$box xMax] + 11 * [$box yMax]}]
      }
    }
  }
  return [list $count $sum]
}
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
set held_wiring [held_wiring]
note "held nets: [llength $held], with [lindex $held_wiring 0] shapes of special wiring"

# changed nets alone
# Without timing the router adds no repeater, and bridges cure antennas with
# metal alone, so no cell is added.
set start [clock seconds]
set_layers
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer met1 -top_routing_layer met5 -no_timing -bridge_antennas \
  -output_drc $eco_dir/eco_route_drc.rpt -verbose 1
note "route of the changed nets alone: [expr {[clock seconds] - $start}] s"

if {[llength [$block getInsts]] != $cells_before} {
  error "the route changed the cell count from $cells_before to [llength [$block getInsts]]"
}
if {[held_wiring] ne $held_wiring} {
  error "the router changed the held wiring"
}
foreach net $changed {
  if {[llength [net_pins $net]] > 1 && [$net getWire] eq "NULL"} {
    error "[$net getName] is not routed"
  }
}

# routed changed nets
# The held nets go back to plain nets without wiring, so that the scratch DEF
# stays small; the splice takes only the changed nets' entries from it.
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def $eco_dir/eco_routed.def
set channel [open $eco_dir/eco_nets.txt w]
foreach net $changed {
  puts $channel [format "%s %s %d %d %.1f" [$net getName] [expr {$net in $created ? "new" : "changed"}] \
    [llength [dict get $before $net]] [llength [net_pins $net]] [dict get $base_length $net]]
}
close $channel
note "cells: $cells_before before and after the route, none added"
note "held wiring after the route: [lindex $held_wiring 0] shapes at the same coordinates"
close $summary
