#!/usr/bin/env python3
"""Fold the clock tree's copies of each clock gate back into the original.

usage: merge_gate_copies.py NETLIST OUTPUT

The clock stage copies each clock gate once for every cluster of its
registers. A copy may stand in for its original only when each of its CLK,
GATE and SCE pins is driven, through buffers and inverters of the same
parity, from the same net as the original's pin. This
script checks that for every copy, then removes the copy and drives its output
net from the original's, so that the netlist has the gates of the RTL again.
It exits 1 and writes nothing when a copy fails the check.
"""

import re
import sys

GATE_MASTER = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+$")
COPY_NAME = re.compile(r"^(.*)_copy\d+$")
BUFFER_MASTER = re.compile(r"sky130_fd_sc_hd__((clk)?buf|bufbuf|clkdlybuf\w+|dlygate\w+|dlymetal\w+)_\d+$")
INVERTER_MASTER = re.compile(r"sky130_fd_sc_hd__(clk)?inv_\d+$")
INSTANCE = re.compile(
    r"^[ \t]*(sky130_\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);[ \t]*\n",
    re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def bare(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()

    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), bare(match.group(2))
        pins = {pin: bare(net) for pin, net in PIN.findall(match.group(3))}
        instances[name] = (master, pins, match.span())
        if BUFFER_MASTER.match(master) or INVERTER_MASTER.match(master):
            drivers[pins.get("X", pins.get("Y"))] = name

    def root(net):
        inversions = 0
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            master, pins, _ = instances[drivers[net]]
            if INVERTER_MASTER.match(master):
                inversions += 1
            net = pins["A"]
        return net, inversions % 2

    faults = []
    merges = []
    for name, (master, pins, span) in instances.items():
        found = COPY_NAME.match(name)
        if not GATE_MASTER.match(master) or not found:
            continue
        original = instances.get(found.group(1))
        if original is None or not GATE_MASTER.match(original[0]):
            faults.append(f"{name}: no original clock gate {found.group(1)}")
            continue
        for pin in ("CLK", "GATE", "SCE"):
            source, odd = root(pins[pin])
            original_source, original_odd = root(original[1][pin])
            if (source, odd) != (original_source, original_odd):
                faults.append(f"{name}: {pin} from {source} ({'odd' if odd else 'even'} inversions), "
                              f"original from {original_source} ({'odd' if original_odd else 'even'})")
        merges.append((span, pins["GCLK"], original[1]["GCLK"]))

    if faults:
        for fault in faults:
            print(f"merge_gate_copies: {fault}", file=sys.stderr)
        print(f"merge_gate_copies: FAIL, {len(faults)} faults", file=sys.stderr)
        sys.exit(1)

    merges.sort()
    pieces = []
    last = 0
    for (start, end), _, _ in merges:
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)
    assigns = "".join(f"  assign {escaped(copy)} = {escaped(source)};\n" for _, copy, source in merges)
    position = text.rindex("endmodule")
    text = text[:position] + assigns + text[position:]
    open(sys.argv[2], "w").write(text)
    print(f"merge_gate_copies: {len(merges)} copies folded into their originals")


if __name__ == "__main__":
    main()
