#!/usr/bin/env python3
import re
import sys
from pathlib import Path

report_dir = Path(sys.argv[1])
pending_path = Path(sys.argv[2])

# Each level keeps its own pending list, which may be empty but must exist.
if not pending_path.is_file():
    sys.exit(f"CHECK ROUTE FAIL: the pending list {pending_path} is missing")
pending = set()
for line in pending_path.read_text().splitlines():
    words = line.split()
    if words and not line.startswith("#"):
        pending.add(words[0])

failures = []

# routed slack
route_report = report_dir / "4_route.rpt"
if not route_report.exists():
    sys.exit(f"CHECK ROUTE FAIL: {route_report} is missing")
figures = {}
for line in route_report.read_text().splitlines():
    match = re.match(r"^worst_slack (max|min|min_fresh) (\S+)$", line)
    if match:
        figures[match.group(1)] = float(match.group(2))
for key in ("max", "min", "min_fresh"):
    if key not in figures:
        sys.exit(f"CHECK ROUTE FAIL: worst_slack {key} not found in {route_report}")
print(f"routed setup {figures['max']:.3f} ns, hold {figures['min']:.3f} ns, "
      f"fresh hold {figures['min_fresh']:.3f} ns")
if figures["max"] < 0 and "routed_setup" not in pending:
    failures.append(f"setup slack {figures['max']:.3f} ns is negative and not pending")
for key, name in (("min", "hold"), ("min_fresh", "fresh hold")):
    if figures[key] < 0 and "routed_hold" not in pending:
        failures.append(f"{name} slack {figures[key]:.3f} ns is negative and not pending")
for key, row in (("max", "routed_setup"), ("min", "routed_hold")):
    if row in pending and min(figures[key], figures["min_fresh"] if key == "min" else 0) >= 0:
        print(f"note: {row} is pending, but this layout meets it")

# router violations
drc_report = report_dir / "4_route_drc.rpt"
if not drc_report.exists():
    sys.exit(f"CHECK ROUTE FAIL: {drc_report} is missing")
violations = sum(1 for line in drc_report.read_text().splitlines() if line.startswith("violation type:"))
print(f"router violations {violations}")
if violations and "router_drc" not in pending:
    failures.append(f"{violations} router violations are not pending")

for failure in failures:
    print(f"fail: {failure}")
print("CHECK ROUTE FAIL" if failures else "CHECK ROUTE PASS")
sys.exit(1 if failures else 0)
