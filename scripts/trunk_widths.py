"""Narrowest width of each trunk net's merged met4 and met5 geometry.

Run by scripts/clock_report.tcl as
  klayout -zz -r scripts/trunk_widths.py -rd shapes_file=IN -rd out_file=OUT
IN holds one rectangle a line, 'NET LAYER XMIN YMIN XMAX YMAX' in database
units, for every wire and via enclosure of a trunk net on met4 and met5.
The rectangles of one net and layer are merged, so that a via enclosure that
stands out of a wire by a few nanometres is not read as a narrow wire, while
a narrow piece anywhere in the net is. OUT gets 'NET LAYER WIDTH' for each,
WIDTH being the least distance between opposite edges of the merged shape
(projection metrics), in database units, or 'none' if the shape has no two
opposite edges closer than the search distance of 20 um.
"""
import sys

import klayout.db as kdb

shapes_file = globals().get("shapes_file")
out_file = globals().get("out_file")
if not shapes_file or not out_file:
    sys.stderr.write("trunk_widths.py needs -rd shapes_file=... -rd out_file=...\n")
    sys.exit(2)

SEARCH = 20000  # database units (1000 a micron), far above any trunk width

regions = {}
with open(shapes_file) as lines:
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 6:
            sys.stderr.write(f"{shapes_file}:{number}: cannot read '{line.strip()}'\n")
            sys.exit(2)
        net, layer = fields[0], fields[1]
        x0, y0, x1, y1 = (int(value) for value in fields[2:])
        regions.setdefault((net, layer), kdb.Region()).insert(kdb.Box(x0, y0, x1, y1))

with open(out_file, "w") as out:
    for (net, layer), region in sorted(regions.items()):
        merged = region.merged()
        pairs = merged.width_check(SEARCH, False, kdb.Metrics.Projection)
        widths = [pair.distance() for pair in pairs.each()]
        out.write(f"{net} {layer} {min(widths) if widths else 'none'}\n")
print(f"trunk_widths: {len(regions)} net layers read from {shapes_file}")
