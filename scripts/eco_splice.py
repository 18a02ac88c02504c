"""Splice the changed nets of a change into the base DEF.

Run as: eco_splice.py splice BASE.def ROUTED.def NETS.txt OUT.def REPORT.txt [CELLS.txt]
    or: eco_splice.py check BASE.def NEW.def NETS.txt REPORT.txt [CELLS.txt]

A metal-only change gives no cell list, and its COMPONENTS must stay byte-equal.
A change that places cells lists them in CELLS.txt, one per line as
"added NAME MASTER" or "removed NAME MASTER": the added cells' entries are taken
from the routed DEF, the removed cells' entries are left out, and every other
COMPONENTS line stays as it was.
"""

import re
import subprocess
import sys

ENTRY = re.compile(rb"^\s*- (\S+)")
HUNK = re.compile(rb"^(\d+)(?:,(\d+))?([acd])(\d+)(?:,(\d+))?$")


def fail(message):
    sys.exit("eco splice: " + message)


def plain(name):
    return name.replace(b"\\", b"")


def read_lines(path):
    with open(path, "rb") as handle:
        return handle.read().splitlines(keepends=True)


def nets_section(lines, path):
    """Index of the NETS count line and of END NETS, and each entry's name and line span."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rb"^NETS \d+ ;", line):
            start = index
        elif start is not None and line.startswith(b"END NETS"):
            end = index
            break
    if start is None or end is None:
        fail("%s has no NETS section" % path)
    entries = {}
    order = []
    name = None
    for index in range(start + 1, end):
        match = ENTRY.match(lines[index])
        if match:
            name = plain(match.group(1))
            if name in entries:
                fail("%s lists net %s twice" % (path, name.decode()))
            entries[name] = [index, index + 1]
            order.append(name)
        elif name is None:
            fail("%s line %d lies in NETS outside any entry" % (path, index + 1))
        else:
            entries[name][1] = index + 1
    count = int(lines[start].split()[1])
    if count != len(order):
        fail("%s counts %d nets and lists %d" % (path, count, len(order)))
    return start, end, entries, order


def section(lines, keyword):
    """Lines of a DEF section from its count line to its END line, or None."""
    start = next((index for index, line in enumerate(lines) if line.startswith(keyword + b" ")), None)
    if start is None:
        return None
    end = next((index for index in range(start, len(lines)) if lines[index].startswith(b"END " + keyword)), None)
    return None if end is None else lines[start:end + 1]


def components_section(lines, path):
    """Index of the COMPONENTS count line and of END COMPONENTS, and each entry's name and line span."""
    start = next((index for index, line in enumerate(lines) if line.startswith(b"COMPONENTS ")), None)
    if start is None:
        fail("%s has no COMPONENTS section" % path)
    end = next((index for index in range(start, len(lines)) if lines[index].startswith(b"END COMPONENTS")), None)
    if end is None:
        fail("%s has no END COMPONENTS" % path)
    entries = {}
    order = []
    name = None
    for index in range(start + 1, end):
        match = ENTRY.match(lines[index])
        if match:
            name = plain(match.group(1))
            if name in entries:
                fail("%s lists cell %s twice" % (path, name.decode()))
            entries[name] = [index, index + 1]
            order.append(name)
        elif name is None:
            fail("%s line %d lies in COMPONENTS outside any entry" % (path, index + 1))
        else:
            entries[name][1] = index + 1
    count = int(lines[start].split()[1])
    if count != len(order):
        fail("%s counts %d cells and lists %d" % (path, count, len(order)))
    return start, end, entries, order


def read_cells(path):
    """The cell list of a change that places cells: {name: (kind, master)}."""
    cells = {}
    with open(path, "rb") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3 or words[0] not in (b"added", b"removed"):
                fail("%s line %d is not 'added|removed NAME MASTER'" % (path, number))
            name = plain(words[1])
            if name in cells:
                fail("%s lists cell %s twice" % (path, name.decode()))
            cells[name] = (words[0].decode(), words[2])
    if not cells:
        fail("%s lists no cell" % path)
    return cells


def entry_master(lines, span):
    words = b"".join(lines[span[0]:span[1]]).split()
    return words[2] if len(words) > 2 else b""


def splice_components(base, routed, cells, base_path, routed_path):
    """The base's lines with the COMPONENTS section changed by the cell list."""
    start, end, entries, order = components_section(base, base_path)
    _, _, routed_entries, routed_order = components_section(routed, routed_path)
    for name, (kind, master) in cells.items():
        if kind == "added":
            if name in entries:
                fail("added cell %s is in the base already" % name.decode())
            if name not in routed_entries:
                fail("the routed DEF has no entry for the added cell %s" % name.decode())
            if entry_master(routed, routed_entries[name]) != master:
                fail("added cell %s is not a %s in the routed DEF" % (name.decode(), master.decode()))
        else:
            if name not in entries:
                fail("removed cell %s is not in the base" % name.decode())
            if entry_master(base, entries[name]) != master:
                fail("removed cell %s is not a %s in the base" % (name.decode(), master.decode()))
            if name in routed_entries:
                fail("removed cell %s is still in the routed DEF" % name.decode())
    kept = [name for name in order if cells.get(name, ("",))[0] != "removed"]
    added = [name for name in routed_order if cells.get(name, ("",))[0] == "added"]
    out = base[:start] + [b"COMPONENTS %d ;\n" % (len(kept) + len(added))]
    for name in kept:
        first, last = entries[name]
        out += base[first:last]
    for name in added:
        first, last = routed_entries[name]
        out += routed[first:last]
    return out + base[end:]


def read_changed(path):
    changed = {}
    with open(path, "rb") as handle:
        for line in handle:
            words = line.split()
            if words:
                changed[plain(words[0])] = words[1].decode()
    if not changed:
        fail("%s lists no changed net" % path)
    return changed


def splice(base_path, routed_path, nets_path, out_path, cells_path=None):
    base = read_lines(base_path)
    routed = read_lines(routed_path)
    if cells_path:
        base = splice_components(base, routed, read_cells(cells_path), base_path, routed_path)
    changed = read_changed(nets_path)
    start, end, entries, order = nets_section(base, base_path)
    _, _, routed_entries, _ = nets_section(routed, routed_path)
    for name, kind in changed.items():
        if name not in routed_entries:
            fail("the routed DEF has no entry for %s" % name.decode())
        if (name in entries) != (kind == "changed"):
            fail("%s is listed as %s, but the base %s it" % (name.decode(), kind, "has" if name in entries else "lacks"))
    added = [name for name in changed if name not in entries]
    out = base[:start] + [b"NETS %d ;\n" % (len(order) + len(added))]
    for name in order + added:
        if name in changed:
            first, last = routed_entries[name]
            out += routed[first:last]
        else:
            first, last = entries[name]
            out += base[first:last]
    out += base[end:]
    with open(out_path, "wb") as handle:
        handle.writelines(out)


def diff_lines(base_path, new_path):
    """Line numbers (from 1) that the diff tool finds changed in the base and in the new file."""
    result = subprocess.run(["diff", base_path, new_path], capture_output=True)
    if result.returncode not in (0, 1):
        fail("diff failed: %s" % result.stderr.decode().strip())
    old_lines, new_lines, hunks = set(), set(), 0
    for line in result.stdout.splitlines():
        match = HUNK.match(line)
        if not match:
            continue
        hunks += 1
        first_old, last_old, kind, first_new, last_new = match.groups()
        first_old, first_new = int(first_old), int(first_new)
        last_old = int(last_old) if last_old else first_old
        last_new = int(last_new) if last_new else first_new
        if kind != b"a":
            old_lines.update(range(first_old, last_old + 1))
        if kind != b"d":
            new_lines.update(range(first_new, last_new + 1))
    return hunks, old_lines, new_lines


def check(base_path, new_path, nets_path, cells_path=None):
    """Every line outside the changed nets' entries and the NETS count line stays as it was;
    with a cell list, COMPONENTS may differ by exactly the listed cells."""
    base = read_lines(base_path)
    new = read_lines(new_path)
    cell_faults = []
    cell_summary = None
    base_file = base
    cell_lines_old = set()
    cell_lines_new = set()
    if cells_path:
        cells = read_cells(cells_path)
        base_cells = components_section(base, base_path)
        new_cells = components_section(new, new_path)
        for name, (kind, master) in cells.items():
            in_base = name in base_cells[2]
            in_new = name in new_cells[2]
            if kind == "added" and (in_base or not in_new):
                cell_faults.append("added cell %s is %s" % (name.decode(), "in the base" if in_base else "missing from the new DEF"))
            if kind == "removed" and (not in_base or in_new):
                cell_faults.append("removed cell %s is %s" % (name.decode(), "still in the new DEF" if in_new else "not in the base"))
            if kind == "added" and in_new and entry_master(new, new_cells[2][name]) != master:
                cell_faults.append("added cell %s is not a %s" % (name.decode(), master.decode()))
            if kind == "removed" and in_base and entry_master(base, base_cells[2][name]) != master:
                cell_faults.append("removed cell %s was not a %s" % (name.decode(), master.decode()))
        same = other = 0
        for name in base_cells[3]:
            if name in cells:
                continue
            other += 1
            if name not in new_cells[2]:
                cell_faults.append("cell %s is missing, and is not a removed cell" % name.decode())
                continue
            first, last = base_cells[2][name]
            new_first, new_last = new_cells[2][name]
            if base[first:last] == new[new_first:new_last]:
                same += 1
            else:
                cell_faults.append("cell %s differs, and is not a listed cell" % name.decode())
        for name in new_cells[3]:
            if name not in base_cells[2] and name not in cells:
                cell_faults.append("cell %s is new, and is not an added cell" % name.decode())
        added = sum(1 for kind, _ in cells.values() if kind == "added")
        cell_summary = ("  cells: %d added and %d removed as listed; of the other %d, byte-equal: %d"
                        % (added, len(cells) - added, other, same))
        cell_lines_old.add(base_cells[0] + 1)
        cell_lines_new.add(new_cells[0] + 1)
        for name, (kind, _) in cells.items():
            if kind == "removed" and name in base_cells[2]:
                first, last = base_cells[2][name]
                cell_lines_old.update(range(first + 1, last + 1))
            if kind == "added" and name in new_cells[2]:
                first, last = new_cells[2][name]
                cell_lines_new.update(range(first + 1, last + 1))
        # the cell section is judged above; the rest of the check compares the nets
        # against the base with its COMPONENTS section taken from the new DEF
        base = base[:base_cells[0]] + new[new_cells[0]:new_cells[1] + 1] + base[base_cells[1] + 1:]
    changed = read_changed(nets_path)
    base_start, base_end, base_entries, base_order = nets_section(base, base_path)
    new_start, new_end, new_entries, new_order = nets_section(new, new_path)
    faults = []
    if base[:base_start] != new[:new_start]:
        faults.append("the lines ahead of NETS differ")
    if base[base_end:] != new[new_end:]:
        faults.append("the lines from END NETS on differ")
    kept = rewired = differing = 0
    for name in base_order:
        if name not in new_entries:
            faults.append("net %s is missing" % name.decode())
            continue
        base_first, base_last = base_entries[name]
        new_first, new_last = new_entries[name]
        same = base[base_first:base_last] == new[new_first:new_last]
        if name in changed:
            rewired += 1
            differing += not same
        elif same:
            kept += 1
        else:
            faults.append("net %s differs, and is not a changed net" % name.decode())
    added = [name for name in new_order if name not in base_entries]
    for name in added:
        if changed.get(name) != "new":
            faults.append("net %s is new, and is not a new net of the change" % name.decode())
    for name in changed:
        if name not in new_entries:
            faults.append("changed net %s is missing" % name.decode())

    # the diff tool's own view: every changed line lies in a changed net's entry or is the count line
    hunks, old_lines, new_lines = diff_lines(base_path, new_path)
    file_start, _, file_entries, _ = nets_section(base_file, base_path)
    allowed_old = {file_start + 1} | cell_lines_old
    allowed_new = {new_start + 1} | cell_lines_new
    for name in changed:
        if name in file_entries:
            first, last = file_entries[name]
            allowed_old.update(range(first + 1, last + 1))
        if name in new_entries:
            first, last = new_entries[name]
            allowed_new.update(range(first + 1, last + 1))
    stray_old = sorted(old_lines - allowed_old)
    stray_new = sorted(new_lines - allowed_new)
    if stray_old or stray_new:
        faults.append("the diff touches %d base and %d new lines outside the changed nets, first at base line %s, new line %s"
                      % (len(stray_old), len(stray_new), stray_old[:1], stray_new[:1]))
    components = [section(lines, b"COMPONENTS") for lines in (base, new)]
    if components[0] is None or components[0] != components[1]:
        faults.append("the COMPONENTS sections differ")
    faults = cell_faults + faults
    summary = [
        "splice check of %s against %s" % (new_path, base_path),
        cell_summary or "  cells: COMPONENTS byte-equal (%d lines), so none added, removed, moved or resized: %s"
        % (len(components[0] or []), "yes" if components[0] is not None and components[0] == components[1] else "no"),
        "  nets in base / new: %d / %d" % (len(base_order), len(new_order)),
        "  changed nets: %d (%d in the base, %d of them with a new entry, %d added)" % (len(changed), rewired, differing, len(added)),
        "  other nets compared: %d, byte-equal: %d, differing: %d" % (len(base_order) - rewired, kept, len(base_order) - rewired - kept),
        "  lines outside NETS: %d, byte-equal: %s" % (base_start + len(base) - base_end,
                                                     "yes" if base[:base_start] == new[:new_start] and base[base_end:] == new[new_end:] else "no"),
        "  diff: %d hunks, %d base and %d new lines changed, all within the changed nets' entries%s: %s"
        % (hunks, len(old_lines), len(new_lines),
           ", the listed cells' entries and the count lines" if cells_path else " and the NETS count line",
           "yes" if not (stray_old or stray_new) else "no"),
    ]
    return faults, summary


def main():
    cells_path = None
    if len(sys.argv) in (7, 8) and sys.argv[1] == "splice":
        base_path, routed_path, nets_path, out_path, report_path = sys.argv[2:7]
        cells_path = sys.argv[7] if len(sys.argv) == 8 else None
        splice(base_path, routed_path, nets_path, out_path, cells_path)
        new_path = out_path
    elif len(sys.argv) in (6, 7) and sys.argv[1] == "check":
        base_path, new_path, nets_path, report_path = sys.argv[2:6]
        cells_path = sys.argv[6] if len(sys.argv) == 7 else None
    else:
        sys.exit(__doc__)
    faults, summary = check(base_path, new_path, nets_path, cells_path)
    summary.append("SPLICE CHECK %s" % ("FAIL" if faults else "PASS"))
    summary += ["  " + fault for fault in faults[:20]]
    with open(report_path, "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
