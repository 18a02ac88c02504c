#!/usr/bin/env python3
import os
import re
import subprocess
import sys


def run(def_file, log, *options):
    result = subprocess.run([sys.executable, "scripts/spares.py", def_file, *options],
                            capture_output=True, text=True)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    failures = []
    if "SPARES FAIL" in lines:
        failures = [line.strip() for line in lines[lines.index("SPARES FAIL") + 1:] if line.startswith("  ")]
    return result.returncode, lines, failures


def rejected(name, code, failures, pattern):
    if code != 1 or len(failures) != 1 or not re.fullmatch(pattern, failures[0]):
        sys.exit(f"spares_faults: {name} was not rejected with one failure matching '{pattern}': "
                 f"exit code {code}, failures {failures}")
    print(f"{name} rejected: {failures[0]}")


def split_statements(lines, start, end):
    # DEF statements of one section as (first line, last line) index pairs
    statements = []
    first = None
    for index in range(start + 1, end):
        if first is None:
            first = index
        if lines[index].rstrip().endswith(";"):
            statements.append((first, index))
            first = None
    return statements


def section(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(f"{name} "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    return start, end


def without_cluster(lines, cluster):
    removed = set()
    components = section(lines, "COMPONENTS")
    for first, last in split_statements(lines, *components):
        if lines[first].split()[1].startswith(f"{cluster}_"):
            removed.update(range(first, last + 1))
    component_count = len([i for i in removed if lines[i].lstrip().startswith("- ")])
    nets = section(lines, "NETS")
    net_count = 0
    for first, last in split_statements(lines, *nets):
        if lines[first].split()[1] in (f"{cluster}_lo", f"{cluster}_hi"):
            removed.update(range(first, last + 1))
            net_count += 1
    if component_count != 13 or net_count != 2:
        sys.exit(f"spares_faults: {cluster} has {component_count} cells and {net_count} tie nets in the DEF")
    output = []
    for index, line in enumerate(lines):
        if index in removed:
            continue
        if index == components[0]:
            line = f"COMPONENTS {int(line.split()[1]) - component_count} ;\n"
        elif index == nets[0]:
            line = f"NETS {int(line.split()[1]) - net_count} ;\n"
        elif nets[0] < index < nets[1] and f"( {cluster}_" in line:
            sys.exit(f"spares_faults: a net other than the tie nets reaches {cluster}: {line.strip()}")
        output.append(line)
    return output


def with_moved_input(lines, instance, pin, tie_net):
    nets = section(lines, "NETS")
    group = f" ( {instance} {pin} )"
    tie_line = None
    live = None
    for first, last in split_statements(lines, *nets):
        words = lines[first].split()
        name = words[1]
        if name == tie_net:
            tie_line = next((i for i in range(first, last + 1) if group in lines[i]), None)
        elif live is None and not name.startswith("spare_c") and "+ USE SIGNAL" in lines[first] \
                and "( PIN " not in lines[first] and words.count("(") >= 2:
            live = (first, name)
    if tie_line is None or live is None:
        sys.exit(f"spares_faults: no {group.strip()} on {tie_net}, or no live signal net")
    output = list(lines)
    output[tie_line] = output[tie_line].replace(group, "", 1)
    first, name = live
    output[first] = output[first].replace(f"- {name} ", f"- {name}{group} ", 1)
    return output, name


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spares_faults.py DEF OUT_DIR")
    def_file, out = sys.argv[1:3]
    os.makedirs(out, exist_ok=True)

    # The layout's own congestion report is left to the spares target, so that a
    # hot spot there cannot hide these faults. The third case brings its own report.
    code, unmodified, failures = run(def_file, os.path.join(out, "unmodified.log"))
    if code != 0 or "SPARES PASS" not in unmodified:
        sys.exit(f"spares_faults: the unmodified DEF does not pass: exit code {code}, failures {failures[:5]}")
    loss = next((re.search(r"largest after the loss of one cluster +([0-9.]+) um, without (spare_c\d+)", line)
                 for line in unmodified if "loss of one cluster" in line), None)
    if not loss:
        sys.exit("spares_faults: the report of the unmodified DEF has no loss of one cluster")
    expected_distance, cluster = float(loss.group(1)), loss.group(2)
    whole = re.compile(rf"^  {cluster} at .* whole$")
    if not any(whole.match(line) for line in unmodified):
        sys.exit(f"spares_faults: {cluster} is not whole in the unmodified DEF")
    print(f"unmodified DEF passes; losing {cluster} gives {expected_distance} um")
    lines = open(def_file).readlines()

    # one cluster removed
    faulty = os.path.join(out, "cluster_removed.def")
    with open(faulty, "w") as handle:
        handle.writelines(without_cluster(lines, cluster))
    code, report, failures = run(faulty, os.path.join(out, "cluster_removed.log"))
    pattern = r"largest distance ([0-9.]+) um from \S+ to spare_c\d+ is over 200\.0 um"
    rejected("cluster_removed", code, failures, pattern)
    distance = float(re.fullmatch(pattern, failures[0]).group(1))
    if abs(distance - expected_distance) > 0.05:
        sys.exit(f"spares_faults: without {cluster} the distance is {distance} um, the report foretold "
                 f"{expected_distance} um")
    os.remove(faulty)

    # one spare input on a live net, the cell still named and counted spare
    first_cluster = min(re.findall(r"^  (spare_c\d+) at .* whole$", "\n".join(unmodified), re.M))
    instance = f"{first_cluster}_nand2_0"
    moved, live_net = with_moved_input(lines, instance, "A", f"{first_cluster}_hi")
    faulty = os.path.join(out, "input_moved.def")
    with open(faulty, "w") as handle:
        handle.writelines(moved)
    code, report, failures = run(faulty, os.path.join(out, "input_moved.log"))
    live = re.escape(live_net.replace("\\", ""))
    rejected("input_moved", code, failures,
             rf"{instance} input A is on net {live}, not its tie net {first_cluster}_hi")
    if not any(re.match(rf"^  {first_cluster} at .* 13 spare, whole$", line) for line in report):
        sys.exit(f"spares_faults: {first_cluster} is not reported whole with the moved input")
    os.remove(faulty)

    # one keepout gcell inside the flop of that cluster and over no other cell
    units = int(next(line for line in lines if line.startswith("UNITS DISTANCE MICRONS")).split()[3])
    flop = next(line for line in lines if line.startswith(f"    - {first_cluster}_flop "))
    x, y = (int(value) / units for value in re.search(r"\( (\d+) (\d+) \)", flop).groups())
    keepout = os.path.join(out, "hot_gcell.txt")
    with open(keepout, "w") as handle:
        handle.write("# a planted keepout gcell\n")
        handle.write(f"{x + 1:.2f} {y + 0.5:.2f} {x + 3:.2f} {y + 2.2:.2f}\n")
    code, report, failures = run(def_file, os.path.join(out, "hot_gcell.log"), "--keepout", keepout)
    rejected("hot_gcell", code, failures, rf"{first_cluster}_flop overlaps the keepout gcell \(.*\)")
    print("SPARES FAULTS PASS")


if __name__ == "__main__":
    main()
