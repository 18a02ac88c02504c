#!/usr/bin/env python3
"""Run-time copy of the cell LEF without the li1 pin ports whose contact the LEF leaves out.

Some cells join a pin's li1 shape to its met1 strap through an mcon that the
GDS holds and the LEF does not list. The router then drops its own mcon on
that li1 shape, and the two cuts merge into one longer than the kit's 0.17 um
(ct.1_b). Such a port is left out of the copy, so the router reaches the pin
on its met1 strap or on a port whose mcon the LEF lists.
"""
import os
import sys

import pya as db

# klayout -zz -r scripts/cell_lef.py -rd lef_out=OUT.lef
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
lef_in = os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef")
gds_in = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds")
supplies = {"VPWR", "VGND", "VPB", "VNB", "KAPWR", "LOWLVPWR", "VPWRIN"}
layout = db.Layout()
layout.read(gds_in)
mcon = layout.find_layer(67, 44)
if mcon is None:
    sys.exit("cell_lef: no mcon layer (67/44) in the cell GDS")
dbu = layout.dbu


def contacts(cell_name):
    cell = layout.cell(cell_name)
    if cell is None:
        return None
    return [(box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)
            for box in (shape.bbox() for shape in cell.shapes(mcon).each())]


lines = open(lef_in).read().split("\n")
drop = set()
dropped = []
macro = pin = None
index = 0
while index < len(lines):
    words = lines[index].split()
    if words[:1] == ["MACRO"] and len(words) == 2:
        macro, ports, pin = words[1], [], None
    elif macro and words[:1] == ["PIN"] and len(words) == 2 and words[1] not in supplies:
        pin, ports = words[1], []
    elif macro and pin and words == ["PORT"]:
        start = index
        layers = {}
        layer = None
        while True:
            index += 1
            if index >= len(lines):
                sys.exit(f"cell_lef: {macro} pin {pin}: PORT without END")
            words = lines[index].split()
            if words == ["END"]:
                break
            if words[:1] == ["LAYER"]:
                layer = words[1]
                layers.setdefault(layer, [])
            elif words[:1] == ["RECT"]:
                values = [float(value) for value in words[1:5]]
                if layer is None or len(values) != 4:
                    sys.exit(f"cell_lef: cannot read line {index + 1}: {lines[index]}")
                layers[layer].append(values)
            elif words:
                sys.exit(f"cell_lef: cannot read line {index + 1}: {lines[index]}")
        ports.append((start, index, layers))
    elif macro and pin and words == ["END", pin]:
        has_met1 = any("met1" in layers for _, _, layers in ports)
        for start, end, layers in ports:
            if set(layers) != {"li1"} or not has_met1:
                continue
            cuts = contacts(macro)
            if cuts is None:
                sys.exit(f"cell_lef: {macro} is not in the cell GDS")
            hidden = [cut for cut in cuts for rect in layers["li1"]
                      if cut[0] >= rect[0] - 1e-6 and cut[2] <= rect[2] + 1e-6
                      and cut[1] >= rect[1] - 1e-6 and cut[3] <= rect[3] + 1e-6]
            if hidden:
                drop.update(range(start, end + 1))
                dropped.append(f"{macro} {pin}: li1 port at {layers['li1'][0][:2]} holds an mcon that the LEF leaves out")
        pin = None
    elif macro and words == ["END", macro]:
        macro = None
    index += 1

with open(lef_out, "w") as handle:
    handle.write("\n".join(line for number, line in enumerate(lines) if number not in drop))
for line in dropped:
    print(f"cell_lef: {line}")
print(f"cell_lef: {len(dropped)} ports left out of {lef_out}")
