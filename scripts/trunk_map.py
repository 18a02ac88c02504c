"""Map and figures of a layout's clock trunk wiring and router violations.

  python3 scripts/trunk_map.py DUMP [--drc REPORT] [--congestion REPORT] [--png OUT]

DUMP is written by scripts/dump_trunks.tcl; REPORT files are the router's
violation reports (-output_drc) and the global router's congestion report.
The script prints
  - the trunk nets, their pins (each a met4 drop and a via stack down to the
    cell), the cells with a trunk net on both input and output, how many of
    those stand within 15 um of another, and the 20 um squares holding more
    than 10 trunk pins;
  - for each violation: its kind and layer, how many of its sources are trunk
    nets, and whether it lies within 15 um of a cell with trunk nets on input
    and output, of another trunk pin, or away from both;
  - the congested gcells and how many violations lie within 15 um of one.
With --png it draws the die, the macros (grey), trunk wiring on met5 (blue)
and met4 (green), congested gcells of the global route (orange), cells with
trunk input and output (black) and violations (red), through an SVG that ImageMagick's convert turns
into the PNG.
"""
import argparse
import math
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict


def read_dump(path):
    dump = {"die": None, "macros": [], "pins": [], "wires": [], "unrouted": []}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind == "die":
                    dump["die"] = tuple(map(float, fields[1:5]))
                elif kind == "macro":
                    dump["macros"].append(tuple(map(float, fields[1:5])))
                elif kind == "pin":
                    net, x, y, direction, inst, master = fields[1:7]
                    dump["pins"].append((net, float(x), float(y), direction, inst, master))
                elif kind == "wire":
                    dump["wires"].append((fields[1], fields[2]) + tuple(map(float, fields[3:7])))
                elif kind == "via":
                    pass
                elif kind == "unrouted":
                    dump["unrouted"].append(fields[1])
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
    if dump["die"] is None:
        sys.exit(f"{path}: no die line")
    return dump


def read_violations(path):
    text = open(path).read()
    found = re.findall(
        r"violation type: (.*)\n\tsrcs: (.*)\n(?:\tcomment.*\n)?"
        r"\tbbox = \((.*?), (.*?)\) - \((.*?), (.*?)\) on Layer (\S+)", text)
    if text.count("violation type:") != len(found):
        sys.exit(f"{path}: read {len(found)} of {text.count('violation type:')} violations")
    return [(kind, sources.split(), (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2, layer)
            for kind, sources, x0, y0, x1, y1, layer in found]


def read_congestion(path):
    text = open(path).read()
    found = re.findall(
        r"violation type: (.*congestion)\n\tsrcs: .*\n\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
        r"\tbbox = \((.*?), (.*?)\) - \((.*?), (.*?)\) on Layer", text)
    if text.count("violation type:") != len(found):
        sys.exit(f"{path}: read {len(found)} of {text.count('violation type:')} congestion items")
    return [(float(x0), float(y0), float(x1), float(y1), int(over))
            for kind, capacity, usage, over, x0, y0, x1, y1 in found]


class Grid:
    def __init__(self, items, step=20.0):
        self.step = step
        self.cells = defaultdict(list)
        for item in items:
            self.cells[(int(item[0] // step), int(item[1] // step))].append(item)

    def near(self, x, y, radius):
        reach = int(radius // self.step) + 1
        gx, gy = int(x // self.step), int(y // self.step)
        for i in range(gx - reach, gx + reach + 1):
            for j in range(gy - reach, gy + reach + 1):
                for item in self.cells[(i, j)]:
                    if math.hypot(item[0] - x, item[1] - y) <= radius:
                        yield item


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("--drc")
    parser.add_argument("--congestion")
    parser.add_argument("--png")
    args = parser.parse_args()
    dump = read_dump(args.dump)
    pins = dump["pins"]
    trunks = {pin[0] for pin in pins}
    directions = defaultdict(set)
    for net, x, y, direction, inst, master in pins:
        directions[inst].add(direction)
    drivers = {inst for inst, seen in directions.items() if seen == {"in", "out"}}
    driver_at = {}
    for net, x, y, direction, inst, master in pins:
        if inst in drivers and direction == "in":
            driver_at[inst] = (x, y)
    driver_grid = Grid([(x, y, inst) for inst, (x, y) in driver_at.items()])
    crowded = sum(1 for inst, (x, y) in driver_at.items()
                  if any(other[2] != inst for other in driver_grid.near(x, y, 15)))
    squares = Counter((int(x // 20), int(y // 20)) for net, x, y, *rest in pins)
    print(f"trunk nets {len(trunks)}, trunk pins {len(pins)}, cells with trunk input and output {len(drivers)}, "
          f"{crowded} of them within 15 um of another, 20 um squares over 10 trunk pins "
          f"{sum(1 for count in squares.values() if count > 10)} (most {max(squares.values()) if squares else 0}), "
          f"unrouted trunk nets {len(dump['unrouted'])}")

    violations = read_violations(args.drc) if args.drc else []
    congestion = read_congestion(args.congestion) if args.congestion else []
    if args.drc:
        role = lambda inst: re.sub(r"[0-9_]+$", "", re.sub(r"\d+", "N", inst))
        pin_grid = Grid([(x, y, net, inst) for net, x, y, direction, inst, master in pins])
        gcell_grid = Grid([((x0 + x1) / 2, (y0 + y1) / 2) for x0, y0, x1, y1, over in congestion])
        kinds, places, roles = Counter(), Counter(), Counter()
        in_congestion = 0
        for kind, sources, x, y, layer in violations:
            nets = [source[4:] for source in sources if source.startswith("net:")]
            kinds[(kind, layer, sum(net in trunks for net in nets), len(nets))] += 1
            nearby = list(pin_grid.near(x, y, 15))
            beside = {role(item[3]) for item in nearby if item[3] in drivers}
            if beside:
                places["within 15 um of a cell with trunk input and output"] += 1
                roles[" and ".join(sorted(beside))] += 1
            elif nearby:
                places["within 15 um of another trunk pin"] += 1
            else:
                places["away from trunk pins"] += 1
            if any(True for _ in gcell_grid.near(x, y, 15)):
                in_congestion += 1
        print(f"violations {len(violations)}")
        for (kind, layer, trunk_sources, sources), count in kinds.most_common():
            print(f"  {count:6d} {kind} on {layer}, {trunk_sources} of {sources} sources trunk nets")
        for place, count in places.most_common():
            print(f"  {count:6d} {place}")
        for name, count in roles.most_common(6):
            print(f"  {count:6d} beside {name}")
        if args.congestion:
            print(f"  {in_congestion:6d} within 15 um of a congested gcell")
    if args.congestion:
        print(f"congested gcells {len(congestion)}, tracks over capacity {sum(item[4] for item in congestion)}")

    if args.png:
        x0, y0, x1, y1 = dump["die"]
        scale = 1000.0 / (x1 - x0)
        height = (y1 - y0) * scale
        X = lambda x: (x - x0) * scale
        Y = lambda y: height - (y - y0) * scale
        body = [f'<rect x="0" y="0" width="1000" height="{height:.1f}" fill="white" stroke="black"/>']
        for mx0, my0, mx1, my1 in dump["macros"]:
            body.append(f'<rect x="{X(mx0):.1f}" y="{Y(my1):.1f}" width="{(mx1 - mx0) * scale:.1f}" '
                        f'height="{(my1 - my0) * scale:.1f}" fill="#d8d8d8"/>')
        for gx0, gy0, gx1, gy1, over in congestion:
            body.append(f'<rect x="{X(gx0) - 1:.1f}" y="{Y(gy1) - 1:.1f}" width="3" height="3" fill="orange"/>')
        for layer, colour, least in (("met4", "#2a9d2a", 0.8), ("met5", "#1f4fd1", 1.4)):
            for net, wire_layer, wx0, wy0, wx1, wy1 in dump["wires"]:
                if wire_layer == layer:
                    w = max((wx1 - wx0) * scale, least)
                    h = max((wy1 - wy0) * scale, least)
                    body.append(f'<rect x="{X((wx0 + wx1) / 2) - w / 2:.1f}" y="{Y((wy0 + wy1) / 2) - h / 2:.1f}" '
                                f'width="{w:.1f}" height="{h:.1f}" fill="{colour}"/>')
        for inst, (x, y) in driver_at.items():
            body.append(f'<rect x="{X(x) - 1.5:.1f}" y="{Y(y) - 1.5:.1f}" width="3" height="3" fill="black"/>')
        for kind, sources, x, y, layer in violations:
            body.append(f'<rect x="{X(x) - 2.5:.1f}" y="{Y(y) - 2.5:.1f}" width="5" height="5" fill="red"/>')
        svg = (f'<svg xmlns="http://www.w3.org/2000/svg" width="1000" height="{height:.0f}">'
               + "".join(body) + "</svg>")
        with tempfile.TemporaryDirectory() as folder:
            svg_path = os.path.join(folder, "trunk_map.svg")
            with open(svg_path, "w") as out:
                out.write(svg)
            subprocess.run(["convert", svg_path, "-strip", args.png], check=True)
        # a palette of 16 colours keeps the committed pictures small
        subprocess.run(["convert", args.png, "-colors", "16", "-strip", args.png], check=True)
        print(f"picture {args.png}")


if __name__ == "__main__":
    main()
