#!/usr/bin/env python3
"""Planted faults for the feed point check (scripts/feed_points.py).

usage: feed_points_faults.py DEF TABLE OUT_DIR

1. short_strap: the first VPWR met5 strap of DEF ends 100 um short of the east
   die edge; the script must stop and name the strap.
2. dropped_point: TABLE loses its first feed point; the check must fail on it.
Passes only when TABLE passes the check on DEF and each fault is rejected
with its own message.
"""
import os
import re
import subprocess
import sys

def run(args):
    return subprocess.run([sys.executable, "scripts/feed_points.py", *args], capture_output=True, text=True)

def main():
    def_path, table, out = sys.argv[1:4]
    os.makedirs(out, exist_ok=True)
    # a table that already differs would hide the dropped point
    result = run([def_path, table, "--check"])
    if result.returncode != 0:
        sys.exit(f"feed_points_faults: the unmodified table does not pass: {result.stdout}{result.stderr}")
    text = open(def_path).read()
    start = text.index("\n    - VPWR (", text.index("\nSPECIALNETS"))
    m = re.compile(r"met5 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\d+) (-?\d+) \)").search(text, start)
    if not m:
        sys.exit("feed_points_faults: no VPWR met5 strap in the DEF")
    short = f"met5 {m.group(1)} + SHAPE STRIPE ( {m.group(2)} {m.group(3)} ) ( {int(m.group(4)) - 100000} {m.group(5)} )"
    faulty_def = os.path.join(out, "short_strap.def")
    open(faulty_def, "w").write(text[:m.start()] + short + text[m.end():])
    result = run([faulty_def, os.path.join(out, "short_strap.toml")])
    if result.returncode == 0 or "misses a die edge" not in result.stderr:
        sys.exit(f"feed_points_faults: short_strap was not rejected: {result.stdout}{result.stderr}")
    print("short_strap rejected:", result.stderr.strip())

    lines = open(table).read().splitlines(keepends=True)
    first = next(i for i, line in enumerate(lines) if line.startswith('  ["met5"'))
    faulty_table = os.path.join(out, "dropped_point.toml")
    open(faulty_table, "w").write("".join(lines[:first] + lines[first + 1:]))
    result = run([def_path, faulty_table, "--check"])
    if result.returncode == 0 or "differs" not in result.stderr:
        sys.exit(f"feed_points_faults: dropped_point was not rejected: {result.stdout}{result.stderr}")
    print("dropped_point rejected:", result.stderr.strip())
    print("FEED POINTS FAULTS PASS")

if __name__ == "__main__":
    main()
