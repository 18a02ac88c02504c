#!/usr/bin/env python3
# usage: gate_copy_fault.py NETLIST OUTPUT
# Plants one fault for scripts/merge_gate_copies.py: the first copy of a clock gate takes
# its GATE from the original's SCE net, so its registers would see the test enable.
import re
import sys

text = open(sys.argv[1]).read()
copy = re.search(r"sky130_fd_sc_hd__sdlclkp_\d+\s+\\(\S+)_copy\d+\s*\((.*?)\);", text, re.S)
if copy is None:
    sys.exit("gate_copy_fault: no clock gate copy in the netlist")
original = re.search(r"sky130_fd_sc_hd__sdlclkp_\d+\s+\\" + re.escape(copy.group(1)) + r"\s+\((.*?)\);", text, re.S)
if original is None:
    sys.exit(f"gate_copy_fault: no original of the clock gate copy {copy.group(1)} in the netlist")
test_net = re.search(r"\.SCE\(([^)]*)\)", original.group(1)).group(1)
faulty = re.sub(r"\.GATE\([^)]*\)", ".GATE(" + test_net + ")", copy.group(0), count=1)
open(sys.argv[2], "w").write(text.replace(copy.group(0), faulty, 1))
print("gate_copy_fault: GATE of", copy.group(0).split()[1], "moved to", test_net.strip())
