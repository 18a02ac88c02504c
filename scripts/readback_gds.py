"""Read the hand-off GDS back and hold it to the routed DEF.

Run as: klayout -zz -r scripts/readback_gds.py -rd gds_file=GDS -rd def_file=DEF -rd top_name=LEVEL -rd macro_count=COUNT
"""

import collections
import os
import re
import sys

import pya

sram = "sky130_sram_1kbyte_1rw1r_32x256_8"
view_dir = os.environ.get("VIEW_DIR", "build/views")
sram_lef = os.path.join(view_dir, sram + ".lef")
if not os.path.exists(sram_lef):
    sram_lef = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros", "lef", sram + ".lef")

failures = []


def finish():
    for failure in failures:
        print("fail: " + failure)
    print("READBACK GDS " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


# the level's top cell and macro count
try:
    macro_count = int(macro_count)
except (NameError, ValueError):
    failures.append("no macro count of the level given (-rd macro_count=COUNT)")
    finish()
if not globals().get("top_name"):
    failures.append("no top cell of the level given (-rd top_name=LEVEL)")
    finish()

# macro size and origin from its LEF
with open(sram_lef) as lef:
    lef_text = lef.read()
size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", lef_text)
origin = re.search(r"\n\s*ORIGIN\s+([-0-9.]+)\s+([-0-9.]+)\s*;", lef_text)
if not size:
    failures.append("no SIZE in " + sram_lef)
    finish()
macro_width, macro_height = float(size.group(1)), float(size.group(2))
if origin and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0):
    failures.append("%s has ORIGIN %s %s, which this check does not handle" % (sram_lef, origin.group(1), origin.group(2)))
    finish()

# components of the DEF, and the placements of the macros
components = None
masters = collections.Counter()
expected = []
units = None
with open(def_file) as text:
    inside = False
    for line in text:
        if units is None:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
        if not inside:
            found = re.match(r"COMPONENTS (\d+) ;", line)
            if found:
                components = int(found.group(1))
                inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        found = re.match(r"\s*-\s+\S+\s+(\S+)", line)
        if found:
            masters[found.group(1)] += 1
        found = re.match(r"\s*-\s+(\S+)\s+" + sram + r"\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
        if found:
            expected.append((found.group(1), int(found.group(2)), int(found.group(3)), found.group(4)))
if components is None or units is None:
    failures.append("no COMPONENTS or UNITS in " + def_file)
    finish()

# A DEF place is the lower left corner of the oriented macro. In the GDS the macro's
# origin moves by the orientation, so the expected displacement follows from its size.
layout = pya.Layout()
layout.read(gds_file)
dbu = layout.dbu
width = int(round(macro_width / dbu))
height = int(round(macro_height / dbu))
scale = 1.0 / (units * dbu)
# orientation: quarter turns, mirror at the x axis before turning, displacement of the origin
orientations = {
    "N": (0, False, 0, 0),
    "FN": (2, True, width, 0),
    "S": (2, False, width, height),
    "FS": (0, True, 0, height),
}
wanted = []
for name, x, y, orientation in expected:
    if orientation not in orientations:
        failures.append("%s is placed %s, which this check does not handle" % (name, orientation))
        continue
    turns, mirror, dx, dy = orientations[orientation]
    wanted.append((turns, mirror, int(round(x * scale)) + dx, int(round(y * scale)) + dy))

# top cell
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    failures.append("top cells %s, expected %s alone" % (tops, top_name))
    finish()
top = layout.top_cell()
instances = list(top.each_inst())
if sum(masters.values()) != components:
    failures.append("the DEF lists %d components but says %d" % (sum(masters.values()), components))
placed_masters = collections.Counter(layout.cell(inst.cell_index).name for inst in instances)
for name in sorted(masters):
    cell = layout.cell(name)
    if cell is None or cell.is_empty():
        failures.append("no layout for %s" % name)
    if placed_masters[name] != masters[name]:
        failures.append("%d instances of %s in the top cell, %d in the DEF" % (placed_masters[name], name, masters[name]))

# macros
macro = layout.cell(sram)
if macro is None or macro.is_empty():
    failures.append("no layout for " + sram)
    finish()
box = macro.bbox()
print("readback: %s in the GDS is %.2f x %.2f um, its LEF %.2f x %.2f um" % (sram, box.width() * dbu, box.height() * dbu,
                                                                        macro_width, macro_height))
placed = sorted((inst.trans.angle, inst.trans.is_mirror(), inst.trans.disp.x, inst.trans.disp.y)
                for inst in instances if inst.cell_index == macro.cell_index())
if len(expected) != macro_count:
    failures.append("the DEF places %d %s, expected %d" % (len(expected), sram, macro_count))
missing = sorted(set(wanted) - set(placed))
extra = sorted(set(placed) - set(wanted))
for entry in missing:
    failures.append("no macro at %d quarter turns, mirror %s, origin (%.3f, %.3f) um as the DEF has it"
                    % (entry[0], entry[1], entry[2] * dbu, entry[3] * dbu))
for entry in extra:
    failures.append("a macro at %d quarter turns, mirror %s, origin (%.3f, %.3f) um, which the DEF does not place"
                    % (entry[0], entry[1], entry[2] * dbu, entry[3] * dbu))

print("readback: %s, top cell %s, %d cells, %d instances of %d masters in the top cell (DEF: %d components)"
      % (os.path.basename(gds_file), top.name, layout.cells(), sum(placed_masters[name] for name in masters),
         len(masters), components))
print("readback: %d of %d macros at their DEF place and orientation" % (len(set(placed) & set(wanted)), len(expected)))
finish()
