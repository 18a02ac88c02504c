"""Splice the changed nets of a metal-only change into the base DEF.

Run as: eco_splice.py splice BASE.def ROUTED.def NETS.txt OUT.def REPORT.txt
    or: eco_splice.py check BASE.def NEW.def NETS.txt REPORT.txt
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


def splice(base_path, routed_path, nets_path, out_path):
    base = read_lines(base_path)
    routed = read_lines(routed_path)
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


def check(base_path, new_path, nets_path):
    """Every line outside the changed nets' entries and the NETS count line stays as it was."""
    base = read_lines(base_path)
    new = read_lines(new_path)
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
    allowed_old = {base_start + 1}
    allowed_new = {new_start + 1}
    for name in changed:
        if name in base_entries:
            first, last = base_entries[name]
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
    summary = [
        "splice check of %s against %s" % (new_path, base_path),
        "  cells: COMPONENTS byte-equal (%d lines), so none added, removed, moved or resized: %s"
        % (len(components[0] or []), "yes" if components[0] is not None and components[0] == components[1] else "no"),
        "  nets in base / new: %d / %d" % (len(base_order), len(new_order)),
        "  changed nets: %d (%d in the base, %d of them with a new entry, %d added)" % (len(changed), rewired, differing, len(added)),
        "  other nets compared: %d, byte-equal: %d, differing: %d" % (len(base_order) - rewired, kept, len(base_order) - rewired - kept),
        "  lines outside NETS: %d, byte-equal: %s" % (base_start + len(base) - base_end,
                                                     "yes" if base[:base_start] == new[:new_start] and base[base_end:] == new[new_end:] else "no"),
        "  diff: %d hunks, %d base and %d new lines changed, all within the changed nets' entries and the NETS count line: %s"
        % (hunks, len(old_lines), len(new_lines), "yes" if not (stray_old or stray_new) else "no"),
    ]
    return faults, summary


def main():
    if len(sys.argv) == 7 and sys.argv[1] == "splice":
        base_path, routed_path, nets_path, out_path, report_path = sys.argv[2:]
        splice(base_path, routed_path, nets_path, out_path)
        new_path = out_path
    elif len(sys.argv) == 6 and sys.argv[1] == "check":
        base_path, new_path, nets_path, report_path = sys.argv[2:]
    else:
        sys.exit(__doc__)
    faults, summary = check(base_path, new_path, nets_path)
    summary.append("SPLICE CHECK %s" % ("FAIL" if faults else "PASS"))
    summary += ["  " + fault for fault in faults[:20]]
    with open(report_path, "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
