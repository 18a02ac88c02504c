# Plants one fault of each kind that the floorplan check judges into a copy
# of the placed design. The check must reject the copy.
set flow_dir [expr {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne "" ? $::env(FLOW_DIR) : "build/flow"}]
read_db $flow_dir/2_place.odb
set block [ord::get_db_block]

# a bank turned upside down
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set before [$inst getBBox]
    set x [$before xMin]
    set y [$before yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    set after [$inst getBBox]
    lassign [$inst getLocation] origin_x origin_y
    $inst setLocation [expr {$origin_x + $x - [$after xMin]}] [expr {$origin_y + $y - [$after yMin]}]
    $inst setPlacementStatus FIRM
    break
  }
}

# a sample pin moved to the east edge
set pin [lindex [[$block findBTerm {bb0_i[0]}] getBPins] 0]
set die [$block getDieArea]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
$pin setPlacementStatus PLACED
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - 400}] 100000 [$die xMax] 100300
$pin setPlacementStatus FIRM

# a chain cut open
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data ne "NULL" && [$scan_data getNet] ne "NULL" && ![string match spare_* [$inst getName]]} {
    $scan_data disconnect
    break
  }
}

# a spare flop clocked from a live clock net
set clock_net [[$inst findITerm CLK] getNet]
set spare_flop [$block findInst spare_c00_flop]
$spare_flop setDoNotTouch 0
set spare_clock [$spare_flop findITerm CLK]
[$spare_clock getNet] setDoNotTouch 0
$spare_clock disconnect
$spare_clock connect $clock_net

file mkdir $flow_dir/faults
write_db $flow_dir/faults/floorplan_faults.odb
