#!/usr/bin/env python3
"""Compare the sign-off's frozen exceptions with the changed nets of the change stages.

Run as: eco_except.py [--partial] CONFIG.toml ECO_NETS.txt [ECO_NETS.txt ...]

Each ECO_NETS.txt is one stage's list of changed nets. The except list must
name every changed net of the stages given, and nothing else but the cells that
they edit (eco_changes.txt) or place and remove (eco_cells.txt) beside their
lists. With --partial, a stage that a later stage follows checks only that its
own changed nets are excepted; the last stage's check, given every stage's
list, judges the rest.
"""

import os
import sys
import tomllib

arguments = sys.argv[1:]
partial = bool(arguments) and arguments[0] == "--partial"
if partial:
    arguments = arguments[1:]
if len(arguments) < 2:
    sys.exit(__doc__)
config_path, nets_paths = arguments[0], arguments[1:]
with open(config_path, "rb") as handle:
    config = tomllib.load(handle)
excepted = config.get("frozen", {}).get("except")
if excepted is None:
    sys.exit(f"ECO EXCEPT FAIL: {config_path} has no [frozen] except list")
changed = []
# A spare flop on a leaf net is a new sink of the clock tree, and a placed cell
# changes the placement and the base layers, so the list may also name the
# instances that a change list edits and the cells that a stage places or removes.
instances = set()
for nets_path in nets_paths:
    with open(nets_path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 5:
                sys.exit(f"ECO EXCEPT FAIL: {nets_path} line {number} cannot be read")
            changed.append(words[0].replace("\\", ""))
    folder = os.path.dirname(nets_path)
    edits = os.path.join(folder, "eco_changes.txt")
    if os.path.exists(edits):
        with open(edits) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 3 and words[0] in ("connect", "disconnect"):
                    instances.add(words[1].replace("\\", ""))
    cells = os.path.join(folder, "eco_cells.txt")
    if os.path.exists(cells):
        with open(cells) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if len(words) != 3 or words[0] not in ("added", "removed"):
                    sys.exit(f"ECO EXCEPT FAIL: {cells} line {number} cannot be read")
                instances.add(words[1].replace("\\", ""))
missing = sorted(set(changed) - set(excepted))
extra = [] if partial else sorted(set(excepted) - set(changed) - instances)
for name in sorted(set(excepted) & instances - set(changed)):
    print(f"excepted instance {name} is a cell of the change list")
for name in missing:
    print(f"changed net {name} is not excepted in {config_path}")
for name in extra:
    print(f"excepted net {name} is not a changed net")
if len(excepted) != len(set(excepted)):
    print("the except list names a net twice")
if missing or extra or len(excepted) != len(set(excepted)):
    sys.exit("ECO EXCEPT FAIL")
if partial:
    print(f"ECO EXCEPT PASS: the {len(changed)} changed nets are frozen exceptions of {config_path};"
          f" the last stage's check judges the other {len(set(excepted) - set(changed))} names")
else:
    print(f"ECO EXCEPT PASS: the {len(changed)} changed nets are the frozen exceptions of {config_path}")
