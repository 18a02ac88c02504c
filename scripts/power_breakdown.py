#!/usr/bin/env python3
"""Groups the sign-off's per-instance power by kind, unit and cell.

usage: power_breakdown.py [--within INSTANCE] INSTANCES.tsv NETLIST.v [MACRO_MW]

INSTANCES.tsv is the sign-off's power/instances.tsv, NETLIST.v the final
netlist of the same layout, and MACRO_MW (default 5.0) the power that the
specification adds for each SRAM macro. A flop counts as gated when a clock
gate drives its clock pin. Fill and tap cells fall under logic. A level that
holds the block as one instance (u_iboc in the three-lane derivative) names
it with --within, and the units are then those inside it.
"""
import collections
import re
import sys

LEVELS = [
    ("clk_dsp_root", "clock root"),
    ("clk_dsp_centre_*", "clock centre"),
    ("clk_dsp_half*", "clock half row"),
    ("clk_dsp_row*", "clock row"),
    ("clk_dsp_tile*", "clock tile"),
    ("clk_dsp_leaf*", "clock leaf buffer"),
]
FLOP = re.compile(r"sky130_fd_sc_hd__s?df\w+|sky130_fd_sc_hd__dfx\w+")
GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+")
OUTPUT_PINS = ("X", "Y", "GCLK", "Q", "Q_N")


def glob_match(pattern, name):
    return re.fullmatch(pattern.replace("*", ".*"), name) is not None


def read_netlist(path):
    """Each cell's clock pin net, and each net's driver cell type."""
    text = open(path).read()
    driver = {}
    clock_net = {}
    for m in re.finditer(r"\n\s*(sky130_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
        cell, name, body = m.groups()
        name = name.lstrip("\\")
        pins = dict((p, n.strip()) for p, n in re.findall(r"\.(\w+)\(([^()]*?)\)", body))
        for pin in OUTPUT_PINS:
            if pin in pins and pins[pin]:
                driver[pins[pin]] = (cell, name)
        if "CLK" in pins and FLOP.fullmatch(cell):
            clock_net[name] = pins["CLK"]
    return driver, clock_net


def unit_of(name, within):
    if within:
        if not name.startswith(within + "."):
            return "top level"
        name = name[len(within) + 1:]
    m = re.match(r"(g_lane\[\d+\]\.u_mac_lane|u_\w+)", name)
    if not m:
        return "top level"
    return re.sub(r"g_lane\[\d+\]", "g_lane[*]", m.group(1))


def kind_of(name, cell, driver, clock_net):
    if "sram" in cell:
        return "macro"
    for pattern, level in LEVELS:
        if glob_match(pattern, name):
            return level
    if GATE.fullmatch(cell):
        return "clock gate or copy"
    if "clk_ring" in name and "clk" in cell:
        return "clock clk_ring tree"
    if FLOP.fullmatch(cell):
        net = clock_net.get(name)
        if net is None:
            sys.exit(f"power_breakdown: flop {name} has no clock pin in the netlist")
        source = driver.get(net, ("", ""))[0]
        return "flop gated" if GATE.fullmatch(source) else "flop free"
    return "logic"


def main():
    args = sys.argv[1:]
    within = ""
    if args[:1] == ["--within"]:
        if len(args) < 2:
            sys.exit(__doc__)
        within = args[1]
        args = args[2:]
    if len(args) not in (2, 3):
        sys.exit(__doc__)
    table, netlist = args[:2]
    macro_mw = float(args[2]) if len(args) == 3 else 5.0
    driver, clock_net = read_netlist(netlist)
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0])
    by_cell = collections.defaultdict(lambda: [0, 0.0])
    flops_by_unit = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    total = 0.0
    macros = 0
    with open(table) as lines:
        header = next(lines).rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_breakdown: {table}: unexpected header {header}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_breakdown: {table}:{number}: unread line")
            name, cell = fields[0], fields[1]
            internal, switching, leakage, power = (float(v) * 1e3 for v in fields[2:])
            kind = kind_of(name, cell, driver, clock_net)
            entry = by_kind[kind]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += power
            unit = unit_of(name, within)
            by_unit[unit][0] += 1
            by_unit[unit][1] += power
            short = cell.replace("sky130_fd_sc_hd__", "")
            by_cell[short][0] += 1
            by_cell[short][1] += power
            if kind.startswith("flop"):
                f = flops_by_unit[unit]
                index = 0 if kind == "flop gated" else 2
                f[index] += 1
                f[index + 1] += power
            total += power
            macros += kind == "macro"
    if within and sum(count for unit, (count, _) in by_unit.items() if unit != "top level") == 0:
        sys.exit(f"power_breakdown: no instance of {table} lies in {within}")
    summed = sum(v[3] for v in by_kind.values())
    if abs(summed - total) > 1e-6:
        sys.exit("power_breakdown: the groups do not add up to the total")
    print(f"instances' power {total:.2f} mW, plus {macros} macros x {macro_mw} mW = "
          f"{total + macros * macro_mw:.2f} mW")
    print()
    print(f"{'group':24s} {'cells':>7s} {'internal_mW':>12s} {'switching_mW':>13s} {'total_mW':>9s}")
    order = ["macro"] + [level for _, level in LEVELS] + [
        "clock gate or copy", "clock clk_ring tree", "flop gated", "flop free", "logic"]
    for kind in order + sorted(set(by_kind) - set(order)):
        if kind in by_kind:
            count, internal, switching, power = by_kind[kind]
            print(f"{kind:24s} {count:7d} {internal:12.2f} {switching:13.2f} {power:9.2f}")
    print()
    print(f"{'unit':30s} {'cells':>7s} {'total_mW':>9s} {'gated_flops':>12s} {'gated_mW':>9s} {'free_flops':>11s} {'free_mW':>8s}")
    for unit, (count, power) in sorted(by_unit.items(), key=lambda kv: -kv[1][1]):
        gated, gated_mw, free, free_mw = flops_by_unit[unit]
        print(f"{unit:30s} {count:7d} {power:9.2f} {gated:12d} {gated_mw:9.2f} {free:11d} {free_mw:8.2f}")
    print()
    print(f"{'cell':30s} {'count':>7s} {'total_mW':>9s}")
    for cell, (count, power) in sorted(by_cell.items(), key=lambda kv: -kv[1][1])[:15]:
        print(f"{cell:30s} {count:7d} {power:9.2f}")


if __name__ == "__main__":
    main()
