"""Compare the via counts of a changed layout's GDS with its DEF and with the base.

Run as: eco_vias.py BASE.def BASE.gds NEW.def NEW.gds REPORT.txt
"""

import collections
import re
import sys

import klayout.db as db

# A GDS streamed without the LEF vias keeps the wires and loses the via cells
# with warnings only, so each via is counted in the GDS as well as in the DEF.
TOKEN = re.compile(rb"\)\s+([A-Za-z_][\w.]*)")


def gds_vias(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    counts = collections.Counter()
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if name.startswith("VIA_"):
            counts[name[4:]] += 1
    return counts


def def_vias(path, names):
    counts = collections.Counter()
    inside = False
    with open(path, "rb") as handle:
        for line in handle:
            if line.startswith((b"SPECIALNETS ", b"NETS ")):
                inside = True
            elif line.startswith((b"END SPECIALNETS", b"END NETS")):
                inside = False
            elif inside and b")" in line:
                for match in TOKEN.finditer(line):
                    name = match.group(1).decode()
                    if name in names:
                        counts[name] += 1
    return counts


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    base_def, base_gds, new_def, new_gds, report_path = sys.argv[1:]
    base_gds_counts = gds_vias(base_gds)
    new_gds_counts = gds_vias(new_gds)
    names = set(base_gds_counts) | set(new_gds_counts)
    if not names:
        sys.exit("eco vias: the base GDS holds no via")
    base_def_counts = def_vias(base_def, names)
    new_def_counts = def_vias(new_def, names)
    lines = ["%-36s %10s %10s %10s %10s" % ("via", "base_def", "base_gds", "new_def", "new_gds")]
    faults = []
    for name in sorted(names):
        row = (base_def_counts[name], base_gds_counts[name], new_def_counts[name], new_gds_counts[name])
        lines.append("%-36s %10d %10d %10d %10d" % ((name,) + row))
        if row[3] != row[2]:
            faults.append("%s: %d in the new DEF, %d in its GDS" % (name, row[2], row[3]))
        if row[3] - row[1] != row[2] - row[0]:
            faults.append("%s: the GDS changes by %d, the DEF by %d" % (name, row[3] - row[1], row[2] - row[0]))
    totals = [sum(counts.values()) for counts in (base_def_counts, base_gds_counts, new_def_counts, new_gds_counts)]
    lines.append("%-36s %10d %10d %10d %10d" % tuple(["total"] + totals))
    lines.append("GDS VIAS %s" % ("FAIL" if faults else "PASS"))
    lines += ["  " + fault for fault in faults]
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
