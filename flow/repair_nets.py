#!/usr/bin/env python3
"""Repair buffers of the top by net class"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_census import classify, netlist_instances
from layout_files import Def, read_lef_sizes

# Census classes that count as the repair's buffers
REPAIR = {"repair buffers", "port buffers"}

# Net classes in the order of the table. A buffered net takes the first class whose port or slice pin it
# reaches.
CLASSES = [
    ("scan", re.compile(r"^scan_"), re.compile(r"^scan_")),
    ("west link", re.compile(r"^w_"), None),
    ("east merge", re.compile(r"^e_"), None),
    ("streamer to slices", None, re.compile(r"^smp_")),
    ("errors", None, re.compile(r"^err_")),
    ("control", re.compile(r"^rst_n$"), re.compile(r"^(ctl_|rst_n$)")),
    ("tap crossings", None, re.compile(r"^tap_")),
]
OTHER = "other"
BUFFER_LIKE = re.compile(r"^(BUF|INV|HB)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message):
    sys.exit("repair_nets: FAIL %s" % message)


def read_wires(path, units):
    """Routed length of each net by layer, in um, and the bounding box of its wires."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not match:
        fail("%s has no NETS section" % path)
    lengths = {}
    boxes = {}
    for entry in re.split(r"^\s*- ", match.group(1), flags=re.M)[1:]:
        name = entry.split(None, 1)[0].replace("\\", "")
        routed = entry.find("+ ROUTED")
        layers = collections.Counter()
        xs = []
        ys = []
        if routed >= 0:
            for statement in re.split(r"\bNEW\b", entry[routed + len("+ ROUTED"):]):
                words = statement.split()
                if not words:
                    continue
                layer = words[0]
                body = statement.split("RECT", 1)[0]
                previous = None
                for raw_x, raw_y in POINT.findall(body):
                    x = previous[0] if raw_x == "*" else int(raw_x)
                    y = previous[1] if raw_y == "*" else int(raw_y)
                    if previous is not None:
                        layers[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units
                    xs.append(x)
                    ys.append(y)
                    previous = (x, y)
        lengths[name] = layers
        boxes[name] = (min(xs), min(ys), max(xs), max(ys)) if xs else None
    return lengths, boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True, help="routed DEF of the top")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the cells and the slice")
    parser.add_argument("--block", default="lodos_slice", help="master of the slices")
    parser.add_argument("--name", default="", help="title of the table")
    args = parser.parse_args()
    for path in args.lef + [args.design, args.netlist]:
        if not os.path.isfile(path):
            fail("%s is missing" % path)

    # Read the layout
    print("repair_nets: reading %s" % args.design, file=sys.stderr)
    sizes = read_lef_sizes(args.lef)
    synthesized = netlist_instances(args.netlist)
    design = Def(args.design, with_nets=True)
    lengths, boxes = read_wires(args.design, design.units)
    if not design.nets:
        fail("%s has no nets" % args.design)

    # Class every cell as the census does, and find the repair's buffers
    repair = set()
    buffer_like = set()
    for name, (master, _) in design.components.items():
        if master not in sizes:
            fail("%s: master %s is in no LEF" % (name, master))
        kind = classify(name, master, sizes[master][2] or "", synthesized)
        if kind is None:
            fail("%s (%s): no class" % (name, master))
        if kind in REPAIR:
            repair.add(name)
        if BUFFER_LIKE.match(master) and kind != "clock tree":
            buffer_like.add(name)
    if not repair:
        fail("%s holds no repair buffer" % args.design)

    # Join the nets on either side of every buffer and inverter
    parent = {net: net for net in design.nets}

    def root(net):
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    nets_of = collections.defaultdict(list)
    for net, terminals in design.nets.items():
        for inst, _ in terminals:
            if inst in buffer_like:
                nets_of[inst].append(net)
    for inst in buffer_like:
        nets = nets_of.get(inst, [])
        for net in nets[1:]:
            parent[root(net)] = root(nets[0])
    unconnected = [inst for inst in repair if len(nets_of.get(inst, [])) != 2]
    if unconnected:
        fail("%d repair buffers lack an input or output net, such as %s" % (len(unconnected), unconnected[0]))

    groups = collections.defaultdict(list)
    for net in design.nets:
        groups[root(net)].append(net)

    # Class each group of nets that holds a repair buffer by the ports and slice pins it reaches
    rows = {name: {"buffers": 0, "area": 0.0, "nets": 0, "layers": collections.Counter(), "span": 0.0, "longest": ""}
            for name, _, _ in CLASSES + [(OTHER, None, None)]}
    mixed = collections.Counter()
    other_units = collections.Counter()
    for nets in groups.values():
        buffers = {inst for net in nets for inst, _ in design.nets[net] if inst in repair}
        if not buffers:
            continue
        ends = [(inst, pin) for net in nets for inst, pin in design.nets[net] if inst not in buffer_like]
        ports = [pin for inst, pin in ends if inst == "PIN"]
        slice_pins = [pin for inst, pin in ends if inst != "PIN" and design.components[inst][0] == args.block]
        found = []
        for label, port_pattern, pin_pattern in CLASSES:
            hits = [name for name in ports if port_pattern and port_pattern.match(name)]
            hits += [name for name in slice_pins if pin_pattern and pin_pattern.match(name)]
            if hits:
                found.append((label, sorted(hits)[0]))
        label, end = found[0] if found else (OTHER, "")
        if len({kind for kind, _ in found}) > 1:
            mixed[" and ".join(sorted({kind for kind, _ in found}))] += 1
        if not found:
            units = collections.Counter(inst.split(".", 1)[0] for inst, _ in ends if "." in inst)
            other_units[units.most_common(1)[0][0] if units else "logic alone"] += len(buffers)

        # Wire and span of the group
        row = rows[label]
        row["buffers"] += len(buffers)
        row["area"] += sum(sizes[design.components[inst][0]][0] * sizes[design.components[inst][0]][1]
                           for inst in buffers)
        row["nets"] += len(nets)
        points = []
        for net in nets:
            if net not in lengths:
                fail("net %s has no entry in the NETS section" % net)
            row["layers"].update(lengths[net])
            if boxes[net]:
                points += [boxes[net][:2], boxes[net][2:]]
        for name in ports:
            place = design.pins[name]["place"]
            if place:
                points.append((place[0] * design.units, place[1] * design.units))
        if not points:
            fail("the nets of buffer %s have no routed wire" % sorted(buffers)[0])
        span = (max(x for x, _ in points) - min(x for x, _ in points) +
                max(y for _, y in points) - min(y for _, y in points)) / design.units
        if span > row["span"]:
            row["span"] = span
            row["longest"] = end or sorted(buffers)[0]

    counted = sum(row["buffers"] for row in rows.values())
    if counted != len(repair):
        fail("%d repair buffers counted in groups, %d in the layout" % (counted, len(repair)))

    # Print the table
    layers = sorted({layer for row in rows.values() for layer in row["layers"]}, key=lambda name: int(name[1:]))
    rule = "==================  =======  ========  ========  " + "  ".join("=" * 7 for _ in layers) + "  =======  " + "=" * 24
    lines = [rule,
             "Nets                Buffers  Area um2  Wire um   " + "  ".join("%-7s" % layer for layer in layers) +
             "  Span um  Longest",
             rule]
    for label in [name for name, _, _ in CLASSES] + [OTHER]:
        row = rows[label]
        if not row["buffers"]:
            continue
        lines.append("%-18s  %7s  %8.1f  %8s  " % (label, "{:,}".format(row["buffers"]), row["area"],
                                                   "{:,.0f}".format(sum(row["layers"].values()))) +
                     "  ".join("%7s" % "{:,.0f}".format(row["layers"][layer]) for layer in layers) +
                     "  %7.1f  ``%s``" % (row["span"], row["longest"]))
    total_layers = collections.Counter()
    for row in rows.values():
        total_layers.update(row["layers"])
    lines.append("%-18s  %7s  %8.1f  %8s  " % ("all", "{:,}".format(counted), sum(row["area"] for row in rows.values()),
                                               "{:,.0f}".format(sum(total_layers.values()))) +
                 "  ".join("%7s" % "{:,.0f}".format(total_layers[layer]) for layer in layers) + "  %7s" % "")
    lines.append(rule)
    if args.name:
        lines = [".. table:: " + args.name, ""] + [("   " + line).rstrip() for line in lines]
    lines.append("")
    lines.append("Wire is the routed length of every net in a group of buffered nets, span the half perimeter of the "
                 "box round its wires and ports, in um.")
    if mixed:
        lines.append("Groups that reach more than one class, counted in the first: %s." %
                     ", ".join("%s %d" % item for item in mixed.most_common()))
    if other_units:
        lines.append("Buffers of the other groups by the unit that most of their registers belong to: %s." %
                     ", ".join("%s %d" % item for item in other_units.most_common()))
    print("\n".join(lines))
    print("repair_nets: every one of %d repair buffers is in one class" % counted, file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
