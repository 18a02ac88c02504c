# Trunk wiring and pins of one database, for scripts/trunk_map.py
# DUMP_ODB is read and DUMP_OUT written, one item a line, in um:
#   die X0 Y0 X1 Y1, macro X0 Y0 X1 Y1
#   pin NET X Y in|out INSTANCE MASTER     every pin on a trunk net
#   wire NET LAYER X0 Y0 X1 Y1             every wire shape of a trunk net
#   via NET VIA X0 Y0 X1 Y1                every via of a trunk net
#   unrouted NET
# A trunk net is a clock net that drives no register or macro clock pin (the
# clock gates' CLK pins are not register pins), as in flow/trunk_wires.tcl.
set odb $::env(DUMP_ODB)
set out $::env(DUMP_OUT)
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set f [open $out w]
set die [$block getDieArea]
puts $f [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin]/double($dbu)}] [expr {[$die yMin]/double($dbu)}] [expr {[$die xMax]/double($dbu)}] [expr {[$die yMax]/double($dbu)}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $f [format "macro %.3f %.3f %.3f %.3f" [expr {[$box xMin]/double($dbu)}] [expr {[$box yMin]/double($dbu)}] [expr {[$box xMax]/double($dbu)}] [expr {[$box yMax]/double($dbu)}]]
  }
}
proc trunk_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set leaf 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([$master isBlock] || ([$master isSequential] && ![string match *lclkp* [$master getName]]))} {
        set leaf 1
      }
    }
    if {!$leaf} { lappend nets $net }
  }
  return $nets
}
foreach net [trunk_nets] {
  set name [$net getName]
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    puts $f [format "pin %s %.3f %.3f %s %s %s" $name [expr {$x/double($dbu)}] [expr {$y/double($dbu)}] [expr {[$iterm isOutputSignal] ? "out" : "in"}] [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]]
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} { puts $f "unrouted $name"; continue }
  set it [odb::dbWireShapeItr]
  $it begin $wire
  set s [odb::dbShape]
  while {[$it next $s]} {
    if {[$s isVia]} {
      set v [$s getTechVia]
      set vn [expr {$v eq "NULL" ? "via" : [$v getName]}]
      puts $f [format "via %s %s %.3f %.3f %.3f %.3f" $name $vn [expr {[$s xMin]/double($dbu)}] [expr {[$s yMin]/double($dbu)}] [expr {[$s xMax]/double($dbu)}] [expr {[$s yMax]/double($dbu)}]]
    } else {
      puts $f [format "wire %s %s %.3f %.3f %.3f %.3f" $name [[$s getTechLayer] getName] [expr {[$s xMin]/double($dbu)}] [expr {[$s yMin]/double($dbu)}] [expr {[$s xMax]/double($dbu)}] [expr {[$s yMax]/double($dbu)}]]
    }
  }
}
close $f
