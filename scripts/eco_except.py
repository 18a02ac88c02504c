#!/usr/bin/env python3
"""Compare the sign-off's frozen exceptions with the changed nets of the change stage.

Run as: eco_except.py CONFIG.toml ECO_NETS.txt
"""

import os
import sys
import tomllib

if len(sys.argv) != 3:
    sys.exit("usage: eco_except.py CONFIG.toml ECO_NETS.txt")
with open(sys.argv[1], "rb") as handle:
    config = tomllib.load(handle)
excepted = config.get("frozen", {}).get("except")
if excepted is None:
    sys.exit(f"ECO EXCEPT FAIL: {sys.argv[1]} has no [frozen] except list")
changed = []
with open(sys.argv[2]) as handle:
    for number, line in enumerate(handle, 1):
        words = line.split()
        if len(words) != 5:
            sys.exit(f"ECO EXCEPT FAIL: {sys.argv[2]} line {number} cannot be read")
        changed.append(words[0].replace("\\", ""))

# A spare flop on a leaf net is a new sink of the clock tree, so the list may
# also name the instances that the change list edits.
instances = set()
edits = os.path.join(os.path.dirname(sys.argv[2]), "eco_changes.txt")
if os.path.exists(edits):
    with open(edits) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 3 and words[0] in ("connect", "disconnect"):
                instances.add(words[1].replace("\\", ""))
missing = sorted(set(changed) - set(excepted))
extra = sorted(set(excepted) - set(changed) - instances)
for name in sorted(set(excepted) & instances - set(changed)):
    print(f"excepted instance {name} is a cell of the change list")
for name in missing:
    print(f"changed net {name} is not excepted in {sys.argv[1]}")
for name in extra:
    print(f"excepted net {name} is not a changed net")
if len(excepted) != len(set(excepted)):
    print("the except list names a net twice")
if missing or extra or len(excepted) != len(set(excepted)):
    sys.exit("ECO EXCEPT FAIL")
print(f"ECO EXCEPT PASS: the {len(changed)} changed nets are the frozen exceptions of {sys.argv[1]}")
