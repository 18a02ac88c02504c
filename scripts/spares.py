#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

import numpy

# kind, master, tie net of its inputs
KINDS = {
    "flop": ("sdfrtp_1", "lo"),
    "xor2": ("xor2_2", "lo"),
    "mux2": ("mux2_2", "lo"),
    "inv_0": ("inv_2", "lo"),
    "inv_1": ("inv_2", "lo"),
    "buf": ("buf_4", "lo"),
    "nand2_0": ("nand2_2", "hi"),
    "nand2_1": ("nand2_2", "hi"),
    "nor2_0": ("nor2_2", "hi"),
    "nor2_1": ("nor2_2", "hi"),
    "aoi21": ("a21oi_2", "hi"),
    "oai21": ("o21ai_2", "hi"),
    "tie": ("conb_1", None),
}
CELL_PREFIX = "sky130_fd_sc_hd__"
TIE_FANOUT_LIMIT = 16
SPARE_NAME = re.compile(r"^(spare_c\d+)_(\w+)$")
SUPPLY_USES = ("POWER", "GROUND")

# (width, height) swap for the rotated orientations
ROTATED = {"E", "W", "FE", "FW"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class ParseError(Exception):
    pass


def read_lef(path, macros):
    macro = None
    pin = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = {"class": None, "size": None, "pins": {}}
                macros[words[1]] = macro
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) == 2 and pin is None and words[1] == name:
                if macro["size"] is None or macro["class"] is None:
                    raise ParseError(f"{path}:{number}: macro {name} has no SIZE or CLASS")
                macro = None
            elif words[0] == "PIN" and len(words) == 2 and pin is None:
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                if macro["pins"][pin]["direction"] is None:
                    raise ParseError(f"{path}:{number}: pin {pin} of {name} has no DIRECTION")
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                macro["pins"][pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                macro["pins"][pin]["use"] = words[1]
            elif pin is None and words[0] == "CLASS":
                macro["class"] = " ".join(w for w in words[1:] if w != ";")
            elif pin is None and words[0] == "SIZE":
                match = re.fullmatch(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", line.strip())
                if not match:
                    raise ParseError(f"{path}:{number}: cannot read: {line.strip()}")
                macro["size"] = (float(match.group(1)), float(match.group(2)))
    if macro is not None:
        raise ParseError(f"{path}: macro {name} is not closed")


COMPONENT = re.compile(
    r"- (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?)?"
    r"(?: \+ WEIGHT \d+)? ;")
NET_PROPERTY_START = ("+", "NEW")


def read_def(path):
    design = {"units": None, "components": {}, "nets": {}, "uses": {}}
    sections = set()
    with open(path) as handle:
        lines = iter(enumerate(handle, 1))
        for number, line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                read_components(path, lines, int(line.split()[1]), design["components"])
                sections.add("COMPONENTS")
            elif line.startswith("NETS "):
                read_nets(path, lines, int(line.split()[1]), design)
                sections.add("NETS")
            elif line.startswith("END DESIGN"):
                sections.add("END DESIGN")
    for section in ("COMPONENTS", "NETS", "END DESIGN"):
        if section not in sections:
            raise ParseError(f"{path}: no {section} section")
    if not design["units"]:
        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS line")
    return design


def read_components(path, lines, count, components):
    statement = ""
    for number, line in lines:
        text = line.strip()
        if text == "END COMPONENTS":
            break
        statement = f"{statement} {text}".strip()
        if not statement.endswith(";"):
            continue
        match = COMPONENT.fullmatch(statement)
        if not match or (match.group(6) and match.group(6) not in ORIENTATIONS):
            raise ParseError(f"{path}:{number}: cannot read component: {statement}")
        name, master, status, x, y, orientation = match.groups()
        if status in (None, "UNPLACED"):
            raise ParseError(f"{path}:{number}: component {name} is not placed")
        components[name] = (master, int(x), int(y), orientation)
        statement = ""
    else:
        raise ParseError(f"{path}: COMPONENTS has no end")
    if statement:
        raise ParseError(f"{path}: unfinished component: {statement}")
    if len(components) != count:
        raise ParseError(f"{path}: COMPONENTS declares {count} and holds {len(components)}")


def read_nets(path, lines, count, design):
    nets = design["nets"]
    uses = design["uses"]
    name = None
    pins = None
    in_properties = False
    for number, line in lines:
        if line.startswith("END NETS"):
            break
        words = line.split()
        if not words:
            continue
        if name is None:
            if words[0] != "-" or len(words) < 2:
                raise ParseError(f"{path}:{number}: cannot read net: {line.strip()}")
            name = words[1]
            pins = []
            in_properties = False
            words = words[2:]
        elif in_properties and words[0] not in NET_PROPERTY_START:
            raise ParseError(f"{path}:{number}: cannot read a line of net {name}: {line.strip()}")
        index = 0
        while index < len(words) and not in_properties:
            word = words[index]
            if word == "(":
                if index + 3 >= len(words) or words[index + 3] != ")":
                    raise ParseError(f"{path}:{number}: cannot read a pin of net {name}: {line.strip()}")
                pins.append((words[index + 1], words[index + 2]))
                index += 4
            elif word == "+":
                in_properties = True
            elif word == ";":
                break
            else:
                raise ParseError(f"{path}:{number}: cannot read net {name}: {line.strip()}")
        if in_properties and "USE" in words:
            position = words.index("USE")
            if words[position - 1] == "+" and position + 1 < len(words):
                uses[name] = words[position + 1]
        if words and words[-1] == ";":
            nets[name] = pins
            name = None
    else:
        raise ParseError(f"{path}: NETS has no end")
    if name is not None:
        raise ParseError(f"{path}: net {name} has no end")
    if len(nets) != count:
        raise ParseError(f"{path}: NETS declares {count} and holds {len(nets)}")


def read_congestion(path):
    # every record is four lines: type, sources, capacity and usage, box
    boxes = []
    record = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip():
                continue
            if text.startswith("violation type: "):
                if record:
                    raise ParseError(f"{path}:{number}: record before it has no bbox line")
                record = [text]
                continue
            if not record:
                raise ParseError(f"{path}:{number}: cannot read: {text}")
            record.append(text)
            if not text.lstrip().startswith("bbox"):
                continue
            if len(record) != 4:
                raise ParseError(f"{path}:{number}: record of {len(record)} lines")
            load = re.fullmatch(r"\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)", record[2])
            box = re.fullmatch(r"\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer .*", text)
            if not record[1].lstrip().startswith("srcs:") or not load or not box:
                raise ParseError(f"{path}:{number}: cannot read record ending: {text}")
            # the router's own overflow figure; a few records show usage equal to capacity
            if int(load.group(3)) > 0:
                boxes.append(tuple(float(value) for value in box.groups()))
            record = []
    if record:
        raise ParseError(f"{path}: last record has no bbox line")
    return sorted(set(boxes))


def unescape(name):
    return name.replace("\\", "")


def read_keepout(path):
    boxes = []
    comments = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            comments += text.startswith("#")
            if not text or text.startswith("#"):
                continue
            try:
                values = [float(value) for value in text.split()]
            except ValueError:
                values = []
            if len(values) != 4:
                raise ParseError(f"{path}:{number}: cannot read: {text}")
            boxes.append(tuple(values))
    # A level whose first global routes never overflowed keeps a list with a
    # comment that says so; a file with neither is taken as lost.
    if not boxes and not comments:
        raise ParseError(f"{path}: no keepout gcell and no comment")
    return boxes


def main():
    parser = argparse.ArgumentParser(description="spare cell report of a routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--congestion")
    parser.add_argument("--keepout")
    parser.add_argument("--max-distance", type=float, default=200.0)
    parser.add_argument("--no-bound", action="store_true",
                        help="report the distance without failing on it, for the list of a changed layout")
    parser.add_argument("--list")
    options = parser.parse_args()

    failures = []
    try:
        status = report(options, failures)
    except (ParseError, OSError, ValueError) as error:
        failures.append(str(error))
        status = None
    if failures:
        print("SPARES FAIL")
        for failure in failures:
            print(f"  {failure}")
        sys.exit(1)
    print(status)


def report(options, failures):
    # library views
    # the macro views are the flow's run-time copies in build/views
    lef_files = options.lef
    if not lef_files:
        platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/sky130hd/lef")
        lef_files = [os.path.join(platform, "sky130_fd_sc_hd_merged.lef")] + sorted(glob.glob("build/views/*.lef"))
    macros = {}
    for path in lef_files:
        read_lef(path, macros)
    print(f"read {len(macros)} masters from {', '.join(lef_files)}")

    design = read_def(options.def_file)
    dbu = design["units"]
    components = design["components"]
    nets = design["nets"]
    uses = design["uses"]
    print(f"read {len(components)} components and {len(nets)} nets from {options.def_file}")

    missing = sorted({master for master, *_ in components.values() if master not in macros})
    if missing:
        raise ParseError(f"no LEF view for {len(missing)} masters: {' '.join(missing[:10])}")

    # connections of every pin
    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            if instance not in components:
                raise ParseError(f"net {net} names {instance}, which is no component")
            if pin not in macros[components[instance][0]]["pins"]:
                raise ParseError(f"net {net} names pin {pin} of {instance}, which its master lacks")
            if (instance, pin) in pin_net:
                raise ParseError(f"pin {pin} of {instance} is on nets {pin_net[(instance, pin)]} and {net}")
            pin_net[(instance, pin)] = net

    def direction(instance, pin):
        return macros[components[instance][0]]["pins"][pin]["direction"]

    def box(instance):
        master, x, y, orientation = components[instance]
        width, height = macros[master]["size"]
        if orientation in ROTATED:
            width, height = height, width
        return x / dbu, y / dbu, x / dbu + width, y / dbu + height

    def centre(instance):
        x0, y0, x1, y1 = box(instance)
        return (x0 + x1) / 2, (y0 + y1) / 2

    # the clock tree: every cell that drives a net of USE CLOCK
    clock_cells = set()
    for net, use in uses.items():
        if use != "CLOCK":
            continue
        for instance, pin in nets[net]:
            if instance != "PIN" and direction(instance, pin) == "OUTPUT":
                clock_cells.add(instance)

    # cell groups
    groups = {}
    logic = []
    spares = {}
    for instance, (master, *_) in components.items():
        view = macros[master]
        signal_pins = [p for p, info in view["pins"].items() if info["use"] not in SUPPLY_USES]
        match = SPARE_NAME.match(instance)
        if match:
            group = "spare"
            spares[instance] = match.groups()
        elif "WELLTAP" in view["class"]:
            group = "tap"
        elif "ANTENNACELL" in view["class"]:
            group = "antenna diode"
        elif "SPACER" in view["class"] or not signal_pins:
            group = "decap" if "decap" in master else "fill"
        elif view["class"].startswith("BLOCK"):
            group = "macro"
        elif instance in clock_cells:
            group = "clock tree"
        else:
            group = "logic"
            logic.append(instance)
        groups[group] = groups.get(group, 0) + 1
    print("cells: " + ", ".join(f"{count} {group}" for group, count in sorted(groups.items())))
    gated = [c for c in clock_cells if components[c][0].startswith(CELL_PREFIX + "sdlclkp")]
    print(f"clock tree: {len(clock_cells)} cells drive the {sum(1 for u in uses.values() if u == 'CLOCK')} "
          f"nets of USE CLOCK, {len(gated)} of them clock gates and their copies")
    if not spares:
        raise ParseError("no spare cell (spare_c*) in the DEF")
    if not logic:
        raise ParseError("no logic cell in the DEF")

    # clusters
    clusters = {}
    for instance, (cluster, kind) in spares.items():
        clusters.setdefault(cluster, {})[kind] = instance
    states = {}
    by_master = {}
    for instance in spares:
        by_master[components[instance][0]] = by_master.get(components[instance][0], 0) + 1

    tie_sinks = {}
    partial = set()
    for cluster, members in sorted(clusters.items()):
        for side in ("lo", "hi"):
            net = f"{cluster}_{side}"
            if net not in nets:
                failures.append(f"{cluster} has no tie net {net}")
                continue
            sinks = [(i, p) for i, p in nets[net] if i != "PIN" and direction(i, p) != "OUTPUT"]
            tie_sinks[net] = len(sinks)
            if len(sinks) > TIE_FANOUT_LIMIT:
                failures.append(f"tie net {net} has fanout {len(sinks)}, over {TIE_FANOUT_LIMIT}")
            drivers = [(i, p) for i, p in nets[net] if i != "PIN" and direction(i, p) == "OUTPUT"]
            expected = (members.get("tie"), side.upper())
            if drivers != [expected]:
                failures.append(f"tie net {net} is driven by {drivers or 'nothing'}, not {expected[0]} {expected[1]}")

        absent = [kind for kind in KINDS if kind not in members]
        if absent:
            failures.append(f"{cluster} is partial: no {', '.join(absent)}")
            partial.add(cluster)
        for kind, instance in sorted(members.items()):
            if kind not in KINDS:
                failures.append(f"{instance} is no spare kind")
                states[instance] = "used"
                continue
            master = components[instance][0]
            expected_master = CELL_PREFIX + KINDS[kind][0]
            if master != expected_master:
                failures.append(f"{cluster} is partial: {instance} is {master}, not {expected_master}")
                partial.add(cluster)
                states[instance] = "used"
                continue
            view = macros[master]["pins"]
            if kind == "tie":
                for pin, side in (("LO", "lo"), ("HI", "hi")):
                    if pin_net.get((instance, pin)) != f"{cluster}_{side}":
                        failures.append(f"{instance} {pin} is on {pin_net.get((instance, pin), 'no net')}, "
                                        f"not on {cluster}_{side}")
                states[instance] = "spare"
                continue

            # a spare drives nothing; a cell whose output reaches another pin is in use
            outputs = [p for p, info in view.items() if info["direction"] == "OUTPUT"]
            used = any(len(nets[pin_net[(instance, p)]]) > 1 for p in outputs if (instance, p) in pin_net)
            states[instance] = "used" if used else "spare"
            if used:
                continue
            tie = f"{cluster}_{KINDS[kind][1]}"
            for pin, info in sorted(view.items()):
                if info["direction"] != "INPUT" or info["use"] in SUPPLY_USES:
                    continue
                net = pin_net.get((instance, pin))
                if net is None:
                    failures.append(f"{instance} input {pin} is unconnected, not on its tie net {tie}")
                elif net != tie:
                    failures.append(f"{instance} input {pin} is on net {unescape(net)}, not its tie net {tie}")

    whole = [c for c, members in clusters.items()
             if all(states.get(members.get(kind)) == "spare" for kind in KINDS)]
    in_use = [c for c in clusters if c not in whole and c not in partial]
    used_cells = sorted(i for i, s in states.items() if s == "used")

    print()
    print(f"spares: {len(spares)} cells in {len(clusters)} clusters, {len(spares) - len(used_cells)} spare, "
          f"{len(used_cells)} in use")
    print("by kind:               all   in use    spare")
    for master, count in sorted(by_master.items()):
        used = sum(1 for i in used_cells if components[i][0] == master)
        print(f"  {master:<28} {count:5d} {used:8d} {count - used:8d}")
    print(f"clusters: {len(whole)} whole, {len(in_use)} with cells in use, {len(partial)} partial")
    if tie_sinks:
        print(f"tie net fanout: {min(tie_sinks.values())} to {max(tie_sinks.values())} (limit {TIE_FANOUT_LIMIT})")
    for instance in used_cells:
        print(f"  in use: {instance} ({components[instance][0]})")

    cluster_centres = {}
    for cluster, members in sorted(clusters.items()):
        boxes = [box(i) for i in members.values()]
        x0 = min(b[0] for b in boxes)
        y0 = min(b[1] for b in boxes)
        x1 = max(b[2] for b in boxes)
        y1 = max(b[3] for b in boxes)
        cluster_centres[cluster] = ((x0 + x1) / 2, (y0 + y1) / 2)
        state = "whole" if cluster in whole else "in use" if cluster in in_use else "partial"
        spare_count = sum(1 for i in members.values() if states.get(i) == "spare")
        print(f"  {cluster} at ({cluster_centres[cluster][0]:8.2f}, {cluster_centres[cluster][1]:8.2f}), "
              f"{x1 - x0:5.2f} x {y1 - y0:5.2f} um, {len(members):2d} cells, {spare_count:2d} spare, {state}")

    # clock reach of each spare flop: the nearest leaf cell with room for one
    # more clock pin, a leaf buffer under 16 pins or a gate copy under 8
    leaves = {"buffer": [], "gate": []}
    for net, use in uses.items():
        if use != "CLOCK":
            continue
        drivers = [i for i, p in nets[net] if i != "PIN" and direction(i, p) == "OUTPUT"]
        sinks = [i for i, p in nets[net] if i != "PIN" and direction(i, p) != "OUTPUT"]
        if len(drivers) != 1 or not sinks or any(i in clock_cells for i in sinks):
            continue
        master = components[drivers[0]][0]
        kind = "gate" if master.startswith(CELL_PREFIX + "sdlclkp") else "buffer"
        if len(sinks) >= (8 if kind == "gate" else 16):
            continue
        points = [centre(i) for i in sinks + drivers]
        leaves[kind].append((drivers[0], min(p[0] for p in points), min(p[1] for p in points),
                             max(p[0] for p in points), max(p[1] for p in points)))
    reach = []
    for cluster, members in sorted(clusters.items()):
        flop = members.get("flop")
        if flop is None or states.get(flop) != "spare":
            continue
        fx, fy = centre(flop)
        found = {}
        for kind, boxes in leaves.items():
            best = None
            for name, x0, y0, x1, y1 in boxes:
                gap = max(x0 - fx, fx - x1, 0.0) + max(y0 - fy, fy - y1, 0.0)
                if best is None or gap < best[0]:
                    best = (gap, name)
            found[kind] = best
        reach.append((cluster, found))
    if reach:
        print()
        print("clock reach of the spare flops (Manhattan, flop to the leaf net's box):")
        for kind, label in (("buffer", "free leaf buffer under 16 pins"), ("gate", "gate copy under 8 pins")):
            gaps = sorted(f[kind][0] for _, f in reach if f[kind] is not None)
            if not gaps:
                print(f"  {label}: none")
                continue
            within = [sum(1 for g in gaps if g <= bound) for bound in (50, 100, 150)]
            worst = max(reach, key=lambda item: item[1][kind][0] if item[1][kind] else -1)
            print(f"  {label}: {within[0]} within 50 um, {within[1]} within 100 um, {within[2]} within 150 um "
                  f"of {len(reach)}, farthest {worst[1][kind][0]:.1f} um ({worst[0]} to {unescape(worst[1][kind][1])})")
        for cluster, found in reach:
            text = ", ".join(f"{kind} {unescape(f[1])} {f[0]:.1f} um" for kind, f in found.items() if f)
            print(f"  {cluster}_flop: {text}")

    # distance from each logic cell to the nearest whole cluster
    print()
    if not whole:
        failures.append("no whole cluster")
    else:
        whole.sort()
        cells = numpy.array([centre(i) for i in logic])
        targets = numpy.array([cluster_centres[c] for c in whole])
        distance = (numpy.abs(cells[:, None, 0] - targets[None, :, 0])
                    + numpy.abs(cells[:, None, 1] - targets[None, :, 1]))
        nearest = numpy.argmin(distance, axis=1)
        nearest_distance = distance[numpy.arange(len(logic)), nearest]
        worst = int(numpy.argmax(nearest_distance))
        largest = float(nearest_distance[worst])
        x, y = cells[worst]
        print(f"distance from {len(logic)} logic cells to the nearest of {len(whole)} whole clusters "
              f"(Manhattan, centre to centre):")
        for percent in (50, 90, 99):
            print(f"  {percent}th percentile {numpy.percentile(nearest_distance, percent):7.1f} um")
        print(f"  largest {largest:7.1f} um, {unescape(logic[worst])} ({components[logic[worst]][0]}) "
              f"at ({x:.2f}, {y:.2f}), nearest {whole[nearest[worst]]}")
        if largest > options.max_distance and not options.no_bound:
            failures.append(f"largest distance {largest:.1f} um from {unescape(logic[worst])} to "
                            f"{whole[nearest[worst]]} is over {options.max_distance:.1f} um")

        # the loss of any one whole cluster, as a change would use it up
        if len(whole) > 1:
            second = numpy.partition(distance, 1, axis=1)[:, 1]
            losses = []
            for index, cluster in enumerate(whole):
                mine = nearest == index
                value = max(float(second[mine].max()) if mine.any() else 0.0,
                            float(nearest_distance[~mine].max()) if (~mine).any() else 0.0)
                losses.append((value, cluster))
            value, cluster = max(losses)
            print(f"  largest after the loss of one cluster {value:7.1f} um, without {cluster}")

    # spares over congested gcells
    # The sites keep clear of the gcells in the keepout list, those that
    # overflowed in earlier first global routes, and a spare on one fails. The
    # build's own first global route comes after the sites are chosen, so its
    # overflowed gcells under spares are a figure only.
    def overlaps(hot, label, fail):
        nearest_gap = None
        hits = []
        for instance in spares:
            cx0, cy0, cx1, cy1 = box(instance)
            for gx0, gy0, gx1, gy1 in hot:
                gap = max(gx0 - cx1, cx0 - gx1, 0.0) + max(gy0 - cy1, cy0 - gy1, 0.0)
                if cx0 < gx1 and gx0 < cx1 and cy0 < gy1 and gy0 < cy1:
                    text = f"{instance} overlaps the {label} ({gx0:.2f}, {gy0:.2f}) - ({gx1:.2f}, {gy1:.2f})"
                    hits.append(text)
                    if fail:
                        failures.append(text)
                    gap = 0.0
                if nearest_gap is None or gap < nearest_gap[0]:
                    nearest_gap = (gap, instance, (gx0, gy0, gx1, gy1))
        if nearest_gap:
            gap, instance, (gx0, gy0, gx1, gy1) = nearest_gap
            print(f"nearest spare to a {label}: {instance}, {gap:.1f} um (Manhattan, edge to edge) "
                  f"from ({gx0:.2f}, {gy0:.2f}) - ({gx1:.2f}, {gy1:.2f})")
        return hits

    if options.keepout:
        hot = read_keepout(options.keepout)
        print()
        print(f"read {len(hot)} keepout gcells from {options.keepout}")
        overlaps(hot, "keepout gcell", True)
    if options.congestion:
        hot = read_congestion(options.congestion)
        print()
        print(f"read {len(hot)} gcells over capacity from {options.congestion}")
        hits = overlaps(hot, "gcell over capacity", False)
        print(f"spare cells on a gcell over capacity in this route (a figure): {len(hits)}")
        for text in hits:
            print(f"  {text}")

    # spare list
    if options.list:
        with open(options.list, "w") as handle:
            handle.write("instance,cell,x_um,y_um,orientation,cluster,state\n")
            for instance in sorted(spares):
                master, x, y, orientation = components[instance]
                handle.write(f"{instance},{master},{x / dbu:.3f},{y / dbu:.3f},{orientation},"
                             f"{spares[instance][0]},{states.get(instance, 'used')}\n")
        print(f"wrote {len(spares)} rows to {options.list}")

    return "SPARES PASS"


if __name__ == "__main__":
    main()
