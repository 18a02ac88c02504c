#!/usr/bin/env python3
"""Planted faults for the first route check (tools/first_route.py).

usage: first_route_faults.py ROUTE_LOG OUT_DIR

The faults are planted in a cleared copy of the log, whose first congestion
table shows no overflow and which has no line of gcell edges over capacity,
so that a route that did overflow still serves. The check must pass the
cleared copy and reject each fault with its own message.
"""
import os
import re
import subprocess
import sys

TABLE_START = "[INFO GRT-0096] Final congestion report:"
TABLE_ROW = re.compile(r"^(\w+)(\s+\d+\s+\d+\s+[0-9.]+%\s+)(\d+)(\s*/\s*)(\d+)(\s*/\s*)(\d+)$")
ONE_GCELL = """violation type: Vertical congestion
\tsrcs: net:first_route_fault_a net:first_route_fault_b
\tcomment: capacity:14 usage:15 congestion:1
\tbbox = (1062.6000, 1124.7000) - (1069.5000, 1131.6000) on Layer -
"""


def run(out, name, log_lines, *options):
    log = os.path.join(out, f"{name}.log")
    with open(log, "w") as handle:
        handle.write("\n".join(log_lines) + "\n")
    result = subprocess.run([sys.executable, "tools/first_route.py", log, *options], capture_output=True, text=True)
    with open(os.path.join(out, f"{name}.txt"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    failures = [line[len("fail: "):] for line in result.stdout.splitlines() if line.startswith("fail: ")]
    return result.returncode, result.stdout, failures


def rejected(name, result, pattern):
    code, text, failures = result
    if code != 1 or "FIRST ROUTE FAIL" not in text or len(failures) != 1 or not re.fullmatch(pattern, failures[0]):
        sys.exit(f"first_route_faults: {name} was not rejected with one failure matching '{pattern}': "
                 f"exit code {code}, failures {failures}")
    print(f"{name} rejected: {failures[0]}")


def set_row(line, horizontal, vertical, total):
    found = TABLE_ROW.match(line.strip())
    if not found:
        sys.exit(f"first_route_faults: cannot read the table row '{line}'")
    parts = list(found.groups())
    parts[2], parts[4], parts[6] = str(horizontal), str(vertical), str(total)
    return line[:len(line) - len(line.lstrip())] + "".join(parts)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    route_log, out = sys.argv[1:3]
    os.makedirs(out, exist_ok=True)
    with open(route_log) as handle:
        lines = [line.rstrip("\n") for line in handle]
    start = next((index for index, line in enumerate(lines) if line.endswith(TABLE_START)), None)
    if start is None:
        sys.exit(f"first_route_faults: {route_log} has no final congestion report")

    # cleared copy
    rows = {}
    index = start + 2
    while index < len(lines) and not lines[index].startswith("Total"):
        found = TABLE_ROW.match(lines[index].strip())
        if found:
            rows[found.group(1)] = index
        index += 1
    if "met2" not in rows or index == len(lines):
        sys.exit(f"first_route_faults: the first congestion table of {route_log} has no met2 or Total row")
    rows["Total"] = index
    cleared = list(lines)
    for row in rows.values():
        cleared[row] = set_row(cleared[row], 0, 0, 0)
    cleared = [line for number, line in enumerate(cleared) if number > start or "GRT-9010" not in line]
    start = cleared.index(next(line for line in cleared if line.endswith(TABLE_START)))
    rows = {name: next(i for i in range(start, len(cleared)) if cleared[i].startswith(name)) for name in ("met2", "Total")}
    code, text, failures = run(out, "cleared", cleared)
    if code != 0 or "FIRST ROUTE PASS" not in text:
        sys.exit(f"first_route_faults: the cleared log does not pass: exit code {code}, failures {failures}")
    print("cleared log passes")

    # one gcell in the table
    faulty = list(cleared)
    for name in ("met2", "Total"):
        faulty[rows[name]] = set_row(faulty[rows[name]], 0, 1, 1)
    rejected("table_gcell", run(out, "table_gcell", faulty),
             r"the first global route ends with 1 tracks of overflow \(met2 1\)")

    # one gcell edge over capacity
    faulty = list(cleared)
    faulty.insert(start, "[INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.")
    rejected("capacity_line", run(out, "capacity_line", faulty),
             rf"line {start + 1}: 1 gcell edges exceed the adjusted capacity by 1 tracks")

    # one gcell in a congestion report
    report = os.path.join(out, "report_gcell.rpt")
    with open(report, "w") as handle:
        handle.write(ONE_GCELL)
    rejected("report_gcell", run(out, "report_gcell", cleared, "--congestion", report),
             rf"{re.escape(report)} lists 1 gcells over capacity")

    # a row that cannot be read
    faulty = list(cleared)
    faulty[rows["met2"]] = faulty[rows["met2"]].replace("/", "|", 1)
    rejected("unread_table", run(out, "unread_table", faulty),
             r".*:\d+: cannot read a line of the congestion table: met2 .*")
    print("FIRST ROUTE FAULTS PASS")


if __name__ == "__main__":
    main()
