# pin regions
# Samples enter on the west edge beside the input stage in the south band,
# results leave on the east edge below the middle of the second band, the
# ring with its reset uses the north edge over the spine, and the dsp reset
# and the test pins use the south edge. The clock pins are fixed by the
# floorplan and stay where they are.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set macro_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_rows [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set macro_rows [lsort -unique -real -index 0 $macro_rows]
set south_band_top [lindex $macro_rows 0 0]
set east_top [expr {([lindex $macro_rows 0 1] + [lindex $macro_rows 1 0]) / 2}]
set middle [expr {($core_x0 + $core_x1) / 2}]

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}
set_io_pin_constraint -pin_names [port_names bb*] -region left:$core_y0-$south_band_top
set_io_pin_constraint -pin_names [concat [port_names sb*] [port_names mpx*]] \
  -region right:$core_y0-$east_top
set_io_pin_constraint -pin_names [concat [port_names ring_*] [port_names rst_ring_n]] \
  -region top:[expr {$middle - 180}]-[expr {$middle + 180}]
set_io_pin_constraint -pin_names [port_names rst_dsp_n] \
  -region bottom:[expr {$middle - 40}]-[expr {$middle + 40}]
set_io_pin_constraint -pin_names [concat [port_names scan_*] [port_names test_mode]] \
  -region bottom:[expr {$core_x0 + 20}]-[expr {$core_x1 - 20}]
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 20 -min_distance 2
