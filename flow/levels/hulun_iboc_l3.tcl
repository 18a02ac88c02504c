# hulun_iboc_l3: three lanes, six macros in three rows of two columns

set level_top hulun_iboc_l3

# outline
# Cell area after the scan swap at the derivative's first synthesis, held as
# for the six-lane level. The core is 1.15 times as high as it is wide, and
# the bands share the height that the macro rows leave.
set freeze_cell_area 452906.0
set aspect 1.15
set spine_min 400.0
set channel_min 60.0
# the floorplan check holds every band to band_min
set band_min 150.0
set spine_grid 6.9

# macro halo and spine corners
# Rows stop 30 um from every macro, and the corners of the spine beside each
# macro's top and bottom edge take no logic in global placement for 70 um
# into the spine and 80 um along the macro: the wires of the pins on those
# edges turn there, and with the six-lane block's 10 um and no corners the
# first global route overflowed at every such corner. At 20 and 40 um it
# still overflowed at the corners and channel mouths by the spine once the
# netlist of release 1.7 moved the placement.
set macro_halo 30.0
set corner_keepout {70 80}

# supply straps
# A met4 strap of each net every 434.24 um, twice the six-lane pitch: each
# strap's via stacks take met2 and met3 tracks in every row, and the last
# gcell edges over capacity in the first global route stood beside them. The
# worst point of a rail is then 217 um from its feed.
set strap_pitch 434.24

# macros
set lanes 3
# One lane in each row from the bottom: its coefficient bank west of the
# spine, its history bank east of it.
set lanes_per_row 1
set column_orient {MY R0}

# target density of global placement
set place_density 0.45

# clock tiles
set clock_columns 8
set clock_outer_um 600

# spare clusters: three columns across the spine
set spine_spare_columns 3

# spare clusters keep out of the gcells that overflowed in a first global route
set spare_keepout flow/levels/hulun_iboc_l3_keepout.txt
