#!/usr/bin/env python3
"""Overflow of a level's first global route.

usage: first_route.py ROUTE_LOG [--congestion REPORT]

The first congestion table of the route stage's log closes the first global
route. The router writes its congestion report only when a route overflows,
so a clean route leaves no report to read.
"""
import re
import sys

TABLE_START = re.compile(r"\[INFO GRT-0096\] Final congestion report:$")
TABLE_HEADER = re.compile(r"Layer\s+Resource\s+Demand\s+Usage \(%\)\s+Max H / Max V / Total Congestion$")
TABLE_ROW = re.compile(r"(\w+)\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)$")
RULE = re.compile(r"-{20,}$")
OVERFLOW = re.compile(r"\[INFO GRT-9038\] Overflow( of the first routes)?: (\d+) tracks on (\d+) gcell edges, "
                      r"(\d+) edges short of tracks\.$")
OVER_CAPACITY = re.compile(r"\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; .*$")
TIGHTEST = re.compile(r"\[INFO GRT-9011\] (.*)$")


class ReadError(Exception):
    pass


def read_log(path):
    """Figures of the first global route: its overflow lines, edges over capacity and table."""
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    start = next((index for index, line in enumerate(lines) if TABLE_START.search(line)), None)
    if start is None:
        raise ReadError(f"{path} has no final congestion report, so the first global route did not finish")

    # overflow lines of the first route
    overflow = []
    over_capacity = []
    for number, line in enumerate(lines[:start], 1):
        if "GRT-9038" in line:
            found = OVERFLOW.search(line)
            if not found:
                raise ReadError(f"{path}:{number}: cannot read: {line}")
            overflow.append((bool(found.group(1)), int(found.group(2)), int(found.group(3)), int(found.group(4))))
        elif "GRT-9010" in line:
            found = OVER_CAPACITY.search(line)
            if not found:
                raise ReadError(f"{path}:{number}: cannot read: {line}")
            over_capacity.append((number, int(found.group(1)), int(found.group(2))))

    # congestion table
    index = start + 1
    if index >= len(lines) or not TABLE_HEADER.match(lines[index].strip()):
        raise ReadError(f"{path}:{index + 1}: the congestion table has no header line")
    index += 1
    rows = {}
    total = None
    rules = 0
    while index < len(lines) and total is None:
        text = lines[index].strip()
        index += 1
        if RULE.match(text):
            rules += 1
            continue
        found = TABLE_ROW.match(text)
        if not found:
            raise ReadError(f"{path}:{index}: cannot read a line of the congestion table: {text}")
        figures = [int(found.group(number)) for number in (2, 3, 5, 6, 7)]
        if found.group(1) == "Total":
            total = figures
        elif rules == 1:
            rows[found.group(1)] = figures
        else:
            raise ReadError(f"{path}:{index}: a layer row outside the congestion table's rules: {text}")
    if total is None or rules != 2 or not rows:
        raise ReadError(f"{path}: the first congestion table ends before its Total row")
    if total[4] != sum(row[4] for row in rows.values()):
        raise ReadError(f"{path}: the overflow of the Total row is not the sum of the layers'")
    tightest = next((TIGHTEST.search(line).group(1) for line in lines[index:index + 4] if TIGHTEST.search(line)), None)
    return overflow, over_capacity, rows, total, tightest


def read_congestion(path):
    """Gcells of a congestion report, each a record of four lines."""
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    gcells = []
    record = []
    for number, text in enumerate(lines, 1):
        if not text.strip():
            continue
        if text.startswith("violation type: "):
            if record:
                raise ReadError(f"{path}:{number}: the record before this line has no bbox line")
            record = [text]
            continue
        if not record:
            raise ReadError(f"{path}:{number}: cannot read: {text}")
        record.append(text)
        if not text.lstrip().startswith("bbox"):
            continue
        load = re.fullmatch(r"\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)", record[2]) if len(record) == 4 else None
        box = re.fullmatch(r"\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer .*", text)
        if not load or not box or not record[1].lstrip().startswith("srcs:"):
            raise ReadError(f"{path}:{number}: cannot read the record that ends here")
        gcells.append((record[0][len("violation type: "):], *(int(value) for value in load.groups()),
                       tuple(float(value) for value in box.groups())))
        record = []
    if record:
        raise ReadError(f"{path}: the last record has no bbox line")
    return gcells


def main():
    args = sys.argv[1:]
    congestion = None
    if "--congestion" in args:
        position = args.index("--congestion")
        if position + 1 >= len(args):
            sys.exit(__doc__)
        congestion = args[position + 1]
        del args[position:position + 2]
    if len(args) != 1:
        sys.exit(__doc__)
    route_log = args[0]

    failures = []
    try:
        overflow, over_capacity, rows, total, tightest = read_log(route_log)
        gcells = read_congestion(congestion) if congestion else None
    except ReadError as error:
        print(f"fail: {error}")
        print("FIRST ROUTE FAIL")
        sys.exit(1)

    print(f"first global route in {route_log}")
    for first, tracks, edges, short in overflow:
        label = "first routes" if first else "rerouted"
        print(f"  {label}: {tracks} tracks over on {edges} gcell edges, {short} edges short of tracks")
    print(f"  {'layer':8s} {'resource':>10s} {'demand':>10s} {'max_h':>6s} {'max_v':>6s} {'overflow':>9s}")
    for name, (resource, demand, most_h, most_v, tracks) in rows.items():
        print(f"  {name:8s} {resource:10d} {demand:10d} {most_h:6d} {most_v:6d} {tracks:9d}")
    print(f"  {'total':8s} {total[0]:10d} {total[1]:10d} {total[2]:6d} {total[3]:6d} {total[4]:9d}")
    if tightest:
        print(f"  {tightest}")

    if total[4] or total[2] or total[3]:
        layers = ", ".join(f"{name} {row[4]}" for name, row in rows.items() if row[4])
        failures.append(f"the first global route ends with {total[4]} tracks of overflow ({layers})")
    for number, edges, tracks in over_capacity:
        failures.append(f"line {number}: {edges} gcell edges exceed the adjusted capacity by {tracks} tracks")
    if gcells is not None:
        print(f"congestion report {congestion}: {len(gcells)} gcells over capacity")
        for kind, capacity, usage, overflow_tracks, (x0, y0, x1, y1) in gcells[:10]:
            print(f"  {kind}, capacity {capacity}, usage {usage}, at ({x0:.2f}, {y0:.2f}) - ({x1:.2f}, {y1:.2f})")
        if gcells:
            failures.append(f"{congestion} lists {len(gcells)} gcells over capacity")

    for failure in failures:
        print(f"fail: {failure}")
    print("FIRST ROUTE FAIL" if failures else "FIRST ROUTE PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
