# hulun_iboc: six lanes, twelve macros in three rows of four columns

set level_top hulun_iboc

# outline
# Cell area after the scan swap at the RTL freeze: the outline is held to it,
# so that a later netlist change moves the starting utilization and not the
# outline. Bands of band um fix the height and the width follows from the
# utilization; where that width is under the columns, their channels and
# spine_min, the width takes that minimum and the bands shrink instead.
set freeze_cell_area 773589.0
set band 270.0
set spine_min 400.0
set channel_min 60.0
# the floorplan check holds every band to band_min
set band_min 200.0

# macros
set lanes 6
# Two lanes side by side in each row, one on each side of the spine. West
# column lanes 0 to 2 from the bottom, east column lanes 3 to 5 from the top,
# each lane's coefficient bank on the outside.
set lanes_per_row 2
set column_orient {MY R0 MY R0}

# target density of global placement
set place_density 0.60

# clock tiles
set clock_columns 8
set clock_outer_um 600

# spare clusters keep out of the gcells that overflowed in a first global route
set spare_keepout flow/spare_keepout.txt
