#!/usr/bin/env python3
"""Write the change list that makes the four status counts stop at 255.

Run as: eco_saturate.py BASE.def OUT.eco

The gates below are the design of the change; this script only turns them into
pin edits for the spare cells and measures the distances in the base layout,
which the comments of the list quote.
"""

import re
import sys

# counters of the base netlist: register prefix, enable net and its two pins
COUNTERS = {
    "ov0": ("u_input_stage.overruns[0]", "net27396", ["_085996_ A2", "_085995_ A"]),
    "ov1": ("u_input_stage.overruns[1]", "net18675", ["_085813_ B", "_085812_ A"]),
    "rs0": ("u_pass_sequencer.restores[0]", "_033486_", []),
    "rs1": ("u_pass_sequencer.restores[1]", "_033487_", []),
}
TITLES = {
    "ov0": "the tuner 0 overrun count, OVERRUNS [7:0] of tuner 0",
    "ov1": "the tuner 1 overrun count, OVERRUNS [7:0] of tuner 1",
    "rs0": "the tuner 0 restore count, STATUS [15:8] of tuner 0",
    "rs1": "the tuner 1 restore count, STATUS [15:8] of tuner 1",
}

# spare kinds and their input pins; NAND, NOR and AND-OR kinds wait on HI, the rest on LO
PINS = {
    "nand2": (["A", "B"], "Y", "hi"),
    "nor2": (["A", "B"], "Y", "hi"),
    "aoi21": (["A1", "A2", "B1"], "Y", "hi"),
    "oai21": (["A1", "A2", "B1"], "Y", "hi"),
    "mux2": (["A0", "A1", "S"], "X", "lo"),
    "xor2": (["A", "B"], "X", "lo"),
    "inv": (["A"], "Y", "lo"),
    "buf": (["A"], "X", "lo"),
}

# gates: cluster, spare, inputs (pin: net, 'hi' or 'lo'; a pin left out stays on
# its tie), output net, and what the output is. qN is bit N of the gate's counter.
# A flop output reaches about 190 um within the slew limit, so every bit is taken
# by a cell of c67, or of c66 or c68 for the bits nearest them. The NOR, AND-OR,
# OR-AND and XOR spares drive about 150 um, so their outputs stay in the
# neighbouring cluster; longer hops start at a NAND, inverter, buffer or mux.
GATES = {
    "ov0": [
        (66, "nand2_0", {"A": "q0", "B": "q1"}, "n01", "~(q0 q1)"),
        (66, "xor2", {"A": "q2", "B": "hi"}, "q2_n", "q2 inverted, B held high"),
        (67, "nor2_0", {"A": "q3", "B": "lo"}, "q3_n", "q3 inverted, B held low"),
        (67, "nand2_0", {"A": "q4", "B": "q5"}, "n45", "~(q4 q5)"),
        (67, "oai21", {"A1": "q6", "A2": "lo", "B1": "q7"}, "n67", "~(q6 q7), A2 held low"),
        (66, "nor2_0", {"A": "@q2_n", "B": "@q3_n"}, "a23", "q2 q3"),
        (66, "mux2", {"S": "@n01", "A0": "@a23"}, "a03", "q0 to q3 all ones, A1 on LO"),
        (66, "nor2_1", {"A": "@n45", "B": "@n67"}, "a47", "q4 to q7 all ones"),
        (66, "inv_0", {"A": "enable"}, "enable_n", "enable inverted"),
        (66, "aoi21", {"A1": "@a03", "A2": "@a47", "B1": "@enable_n"}, "enable_held",
         "enable AND NOT (count == 255), to both enable pins"),
    ],
    "ov1": [
        (66, "nand2_1", {"A": "q0", "B": "q1"}, "n01", "~(q0 q1)"),
        (66, "inv_1", {"A": "q2"}, "q2_n", "q2 inverted"),
        (67, "nor2_1", {"A": "q3", "B": "lo"}, "q3_n", "q3 inverted, B held low"),
        (66, "buf", {"A": "@q3_n"}, "q3_n_repeated", "q3 inverted, repeated toward c65"),
        (67, "inv_1", {"A": "q4"}, "q4_n", "q4 inverted"),
        (67, "buf", {"A": "q5"}, "q5", "q5 repeated"),
        (67, "mux2", {"S": "q6", "A1": "q7"}, "a67", "q6 q7, A0 on LO"),
        (65, "nor2_0", {"A": "@q2_n", "B": "@q3_n_repeated"}, "a23", "q2 q3"),
        (65, "mux2", {"S": "@q4_n", "A0": "@q5"}, "a45", "q4 q5, A1 on LO"),
        (65, "nand2_0", {"A": "@a45", "B": "@a67"}, "n47", "~(q4 to q7)"),
        (65, "nor2_1", {"A": "@n01", "B": "@n47"}, "a0147", "q0 q1 and q4 to q7 all ones"),
        (65, "inv_0", {"A": "enable"}, "enable_n", "enable inverted"),
        (65, "aoi21", {"A1": "@a0147", "A2": "@a23", "B1": "@enable_n"}, "enable_gated",
         "enable AND NOT (count == 255)"),
        (65, "buf", {"A": "@enable_gated"}, "enable_held", "the gated enable, to both enable pins"),
    ],
    "rs0": [
        (68, "oai21", {"A1": "q0", "A2": "lo", "B1": "q1"}, "n01", "~(q0 q1), A2 held low"),
        (68, "aoi21", {"A1": "q2", "A2": "q3", "B1": "lo"}, "n23", "~(q2 q3), B1 held low"),
        (67, "xor2", {"A": "q5"}, "q5", "q5 repeated, B on LO"),
        (68, "nand2_0", {"A": "q4", "B": "@q5"}, "n45", "~(q4 q5)"),
        (68, "nand2_1", {"A": "q6", "B": "q7"}, "n67", "~(q6 q7)"),
        (68, "nor2_0", {"A": "@n01", "B": "@n23"}, "a03", "q0 to q3 all ones"),
        (68, "nor2_1", {"A": "@n45", "B": "@n67"}, "a47", "q4 to q7 all ones"),
        (68, "mux2", {"S": "@a03", "A1": "@a47"}, "full", "count == 255, A0 on LO"),
        (69, "mux2", {"S": "@full", "A0": "net5532", "A1": "hi"}, "stop",
         "restore flag inverted OR count == 255, to _096050_ A"),
    ],
    "rs1": [
        (68, "xor2", {"A": "q0", "B": "hi"}, "q0_n", "q0 inverted, B held high"),
        (68, "inv_0", {"A": "q1"}, "q1_n", "q1 inverted"),
        (68, "inv_1", {"A": "q2"}, "q2_n", "q2 inverted"),
        (67, "inv_0", {"A": "q3"}, "q3_n", "q3 inverted"),
        (67, "aoi21", {"A1": "q4", "A2": "q5", "B1": "lo"}, "n45_local", "~(q4 q5), B1 held low"),
        (68, "buf", {"A": "@n45_local"}, "n45", "the same, repeated toward c69"),
        (67, "nand2_1", {"A": "q6", "B": "q7"}, "n67", "~(q6 q7)"),
        (69, "nor2_0", {"A": "@q0_n", "B": "@q1_n"}, "a01", "q0 q1"),
        (69, "nor2_1", {"A": "@q2_n", "B": "@q3_n"}, "a23", "q2 q3"),
        (69, "aoi21", {"A1": "@n45", "B1": "@n67"}, "a47", "q4 to q7 all ones, A2 on HI"),
        (69, "nand2_0", {"A": "@a01", "B": "@a23"}, "n03", "~(q0 to q3)"),
        (69, "inv_0", {"A": "@a47"}, "n47", "~(q4 to q7)"),
        (69, "inv_1", {"A": "net5532"}, "restore", "restore flag"),
        (69, "oai21", {"A1": "@n03", "A2": "@n47", "B1": "@restore"}, "stop_local",
         "restore flag inverted OR count == 255"),
        (69, "buf", {"A": "@stop_local"}, "stop", "the same, repeated to _096051_ A"),
    ],
}

# live pins that move to a new net
MOVES = {
    "ov0": [("_085996_ A2", "enable_held"), ("_085995_ A", "enable_held")],
    "ov1": [("_085813_ B", "enable_held"), ("_085812_ A", "enable_held")],
    "rs0": [("_096050_ A", "stop")],
    "rs1": [("_096051_ A", "stop")],
}
NOTES = {
    "ov0": "the enable net27396 also reaches c66, whose gate drives both enable pins.",
    "ov1": "the enable net18675 also reaches c65, whose gate drives both enable pins through the c65 buffer.",
    "rs0": "the enable is _096050_ = NOR(net5532, net9713), net5532 being the inverted restore flag. Its A input moves\n"
           "# to net5532 OR (count == 255), so the late input net9713 keeps its path and the enable pins keep their net.",
    "rs1": "the enable is _096051_ = NOR(net5532, net22950). Its A input moves to net5532 OR (count == 255), as for rs0.",
}


def read_positions(path):
    positions = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    positions[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)
    return positions


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_saturate.py BASE.def OUT.eco")
    positions = read_positions(sys.argv[1])
    lines = [
        "# Release 1.4: OVERRUNS [7:0] and the restore count STATUS [15:8] of each tuner stop at 255.",
        "# Generated by scripts/eco_saturate.py from its gate table and the base DEF, whose placements give the",
        "# distances below (Manhattan, from cell origin to cell origin).",
        "#",
        "# Each base counter adds one when its enable is high. The change lets it add only when the count is not 255.",
        "# No carry gate of a counter can be used for the test, because every carry already holds the enable.",
        "",
    ]
    for counter in ("ov0", "ov1", "rs0", "rs1"):
        prefix, enable, _ = COUNTERS[counter]
        local = {}
        for cluster, spare, inputs, output, text in GATES[counter]:
            local[output] = f"hold_{counter}_{output}"
        def net_of(reference, cluster):
            if reference.startswith("@"):
                return local[reference[1:]]
            if re.fullmatch(r"q\d", reference):
                return f"{prefix}[{reference[1]}]"
            if reference == "enable":
                return enable
            if reference in ("hi", "lo"):
                return f"spare_c{cluster}_{reference}"
            return reference

        flops = {f"q{bit}": positions[f"{prefix}[{bit}]$_DFFE_PP0P_"] for bit in range(8)}
        clusters = sorted({gate[0] for gate in GATES[counter]})
        taps = []
        for cluster, spare, inputs, output, text in GATES[counter]:
            for pin, reference in inputs.items():
                if re.fullmatch(r"q\d", reference):
                    taps.append(distance(flops[reference], positions[f"spare_c{cluster}_{spare}"]))
        lines.append(f"# {TITLES[counter]}: spares of clusters {', '.join('c%d' % c for c in clusters)}")
        lines.append(f"# flop outputs taken {min(taps):.0f} to {max(taps):.0f} um from their flops; {NOTES[counter]}")
        for cluster, spare, inputs, output, text in GATES[counter]:
            lines.append(f"create_net {local[output]:<40} # {text}")
        for cluster, spare, inputs, output, text in GATES[counter]:
            cell = f"spare_c{cluster}_{spare}"
            kind = re.sub(r"_\d$", "", spare)
            pins, out_pin, tie = PINS[kind]
            for pin in pins:
                if pin not in inputs:
                    continue
                net = net_of(inputs[pin], cluster)
                note = ""
                if re.fullmatch(r"q\d", inputs[pin]):
                    note = f"{distance(flops[inputs[pin]], positions[cell]):.0f} um from the flop"
                elif inputs[pin] == "enable":
                    note = "the base enable"
                lines.append(f"disconnect {cell} {pin}")
                lines.append(f"connect {cell} {pin} {net}" + (f" # {note}" if note else ""))
            lines.append(f"connect {cell} {out_pin} {local[output]}")
        for pin, output in MOVES[counter]:
            cell = pin.split()[0]
            source = [gate for gate in GATES[counter] if gate[3] == output][0]
            far = distance(positions[cell], positions[f"spare_c{source[0]}_{source[1]}"])
            lines.append(f"disconnect {pin}")
            lines.append(f"connect {pin} {local[output]} # {far:.0f} um from spare_c{source[0]}_{source[1]}")
        lines.append("")
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines))


main()
