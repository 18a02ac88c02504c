"""Stream a routed DEF to GDS with the cell and macro layouts merged in.

Run as: klayout -zz -r scripts/merge_gds.py -rd def_file=IN.def -rd gds_file=OUT.gds
"""

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
sram = "sky130_sram_1kbyte_1rw1r_32x256_8"
sram_dir = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros")
# The LEF reader takes relative paths from the DEF's folder, and without the SRAM
# LEF a mirrored SRAM is placed about its origin, so the path is made absolute.
view_dir = os.path.abspath(os.environ.get("VIEW_DIR", "build/views"))
sram_lef = os.path.join(view_dir, sram + ".lef")
if not os.path.exists(sram_lef):
    sram_lef = os.path.join(sram_dir, "lef", sram + ".lef")

# metal layer numbers of sky130, for the pin copy below
metals = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}

# layer map and reader settings of the platform, with absolute LEF paths
tech = pya.Technology()
tech.load(os.path.join(platform, "sky130hd.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
                    os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
                    sram_lef]
config.read_lef_with_def = False
# Cells and macros are read as empty shells from the DEF, and their layouts
# come from the GDS files below.
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell and macro layouts
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for gds in [os.path.join(platform, "gds", "sky130_fd_sc_hd.gds"),
            os.path.join(sram_dir, "gds", sram + ".gds")]:
    layout.read(gds, merge)

# every placed master must now hold a layout
empty = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst()
                if layout.cell(inst.cell_index).is_empty()})
if empty:
    sys.exit("no layout for: " + " ".join(empty[:20]))

# Pin shapes come on datatype 16 only; a copy on the drawing datatype makes
# the pins metal for the checks and for wires that end on them at the top.
for number in metals.values():
    pins = layout.find_layer(number, 16)
    if pins is not None:
        drawing = layout.layer(number, 20)
        top.shapes(drawing).insert(top.shapes(pins))

# the libraries' unused cells go
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# without time stamps, two builds of one layout give the same bytes
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print("wrote %s, top cell %s" % (gds_file, top.name))
