source flow/setup.tcl
load_stage $flow_dir/1_floorplan.odb

set density [env_or PLACE_DENSITY $place_density]

# ties
# Each tie load gets its own cell beside it, and conb_1 keeps a site free on
# both sides, since it breaks npc.2 next to some cells.
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# first placement and scan stitch
global_placement -skip_io -density $density
source flow/scan_stitch.tcl
source flow/pins.tcl

# a buffer on every port, between the pin and its register
buffer_ports -inputs -outputs

# placement
# The placer judges congestion by a global route of its own, so it gets the
# router's layer capacities, and aims at 85% of them to leave room for the
# 3,200 cells that the clock tree, its gate copies and the repairs add.
# Where the level's description turns the routability mode off, the placer
# spreads by density alone: its own route inflated the cells at the macro
# corners of the derivative and packed the rest.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met5 0.1
if {![info exists place_routability] || $place_routability} {
  global_placement -timing_driven -routability_driven -density $density \
    -routability_target_rc_metric 0.85
} else {
  global_placement -timing_driven -density $density
}
source flow/spares.tcl
estimate_parasitics -placement
repair_design_free -max_wire_length 800
detailed_placement
foreach inst $spare_insts {
  $inst setPlacementStatus FIRM
}
improve_placement

# Legalizing moves some repair buffers out of the macro halos by up to
# 200 um, and the improvement swaps cells, so the nets are repaired once more
# from their final places.
estimate_parasitics -placement
repair_design_free -max_wire_length 800
detailed_placement
check_placement -verbose

# report
estimate_parasitics -placement
set report $report_dir/2_place.rpt
report_design_area
report_wns -max > $report
report_tns -max >> $report
report_wns -min >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [read [open $report]]

write_stage 2_place
write_def $flow_dir/2_place.def
