#!/usr/bin/env python3
"""Cell census of a routed level."""

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import Def, read_lef_sizes

# Placed classes, in the order of the table
PLACED = [
    "synthesized logic",
    "synthesized registers",
    "port buffers",
    "repair buffers",
    "repair logic",
    "clock tree",
    "hold buffers",
    "reset branch",
    "tie cells",
]

# Names the router gives the cells it adds
ADDED = [
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|max_length|split|wire|load_slew)\d+$")),
    ("repair logic", re.compile(r"^remap\d+$")),
    ("clock tree", re.compile(r"^clk(buf|delay)_")),
    ("hold buffers", re.compile(r"^hold(\d+|_short\d*)$")),
    ("reset branch", re.compile(r"^reset_branch_")),
]

REGISTER = re.compile(r"^(ASYNC_)?(DFF|SDF|DHL|DLL)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def netlist_instances(path):
    with open(path) as handle:
        text = handle.read()
    return {match.group(2).lstrip("\\"): match.group(1) for match in INSTANCE.finditer(text)
            if match.group(1) not in KEYWORDS}


def physical_kind(master, lef_class):
    if lef_class == "CORE WELLTAP":
        return "taps"
    if master.startswith("DECAP"):
        return "decaps"
    return "fillers"


def classify(name, master, lef_class, synthesized):
    if lef_class in ("CORE WELLTAP", "CORE SPACER"):
        return physical_kind(master, lef_class)
    if name.startswith("spare_"):
        return "spare tie cells" if lef_class.startswith("CORE TIE") else "spare cells"
    if lef_class.startswith("BLOCK"):
        return "block " + master
    if lef_class.startswith("CORE TIE"):
        return "tie cells"
    if name in synthesized:
        return "synthesized registers" if REGISTER.match(master) else "synthesized logic"
    for kind, pattern in ADDED:
        if pattern.match(name):
            return kind
    return None


def placed_count(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "cells":
                return int(words[1])
    sys.exit("census: %s has no cell count" % path)


def row(label, count, area):
    return "%-32s %8s %10s" % (label, count, area)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True, help="routed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the cells and blocks")
    parser.add_argument("--report", help="stage report whose cell count the total must equal")
    parser.add_argument("--name", default="", help="title of the table")
    parser.add_argument("--json", help="file to write each class's cells and area to")
    args = parser.parse_args()

    # Read the inputs
    print("census: reading %s" % args.netlist, file=sys.stderr)
    synthesized = netlist_instances(args.netlist)
    sizes = read_lef_sizes(args.lef)
    print("census: reading %s" % args.design, file=sys.stderr)
    design = Def(args.design)

    # Sort every component into one class
    counts = collections.Counter()
    areas = collections.Counter()
    repairs = collections.Counter()
    faults = []
    for name, (master, place) in sorted(design.components.items()):
        if master not in sizes:
            faults.append("%s: master %s is in no LEF" % (name, master))
            continue
        width, height, lef_class = sizes[master]
        kind = classify(name, master, lef_class or "", synthesized)
        if kind is None:
            faults.append("%s (%s): no class" % (name, master))
            continue
        if place is None:
            faults.append("%s (%s): not placed" % (name, master))
        counts[kind] += 1
        areas[kind] += width * height
        if kind == "repair buffers":
            repairs[name.rstrip("0123456789")] += 1

    # Tally the netlist against the layout
    blocks_in_netlist = sum(1 for master in synthesized.values()
                            if master in sizes and (sizes[master][2] or "").startswith("BLOCK"))
    removed = [name for name in synthesized if name not in design.components]

    # Print the table
    total = sum(counts[kind] for kind in PLACED)
    total_area = sum(areas[kind] for kind in PLACED)
    rule = row("=" * 32, "=" * 8, "=" * 10)
    lines = [rule, row("Class", "Cells", "Area um2"), rule]
    lines += [row(kind, "{:,}".format(counts[kind]), "%.1f" % areas[kind]) for kind in PLACED]
    lines += [row("placed cells", "{:,}".format(total), "%.1f" % total_area), ""]
    spares = [kind for kind in ("spare cells", "spare tie cells") if counts[kind]]
    if spares:
        lines += [row(kind, "{:,}".format(counts[kind]), "%.1f" % areas[kind]) for kind in spares]
        lines += [row("placed cells with spares", "{:,}".format(total + sum(counts[kind] for kind in spares)),
                      "%.1f" % (total_area + sum(areas[kind] for kind in spares))), ""]
    others = sorted(kind for kind in counts if kind.startswith("block ")) + ["taps", "fillers", "decaps"]
    lines += [row(kind, "{:,}".format(counts[kind]), "%.1f" % areas[kind]) for kind in others]
    lines += [rule]
    if args.name:
        lines = [".. table:: " + args.name, ""] + [("   " + line).rstrip() for line in lines]
    lines.append("")
    lines.append("The synthesized netlist has {:,} instances, {:,} of them blocks. {:,} of its instances are no longer "
                 "in the layout.".format(len(synthesized), blocks_in_netlist, len(removed)))
    if repairs:
        names = ", ".join("{} {:,}".format(*item) for item in repairs.most_common())
        lines.append("Repair buffers by name: %s." % names)
    print("\n".join(lines))

    # Hold the total to the router's own count
    if args.report:
        expected = placed_count(args.report)
        total += counts["spare cells"] + counts["spare tie cells"]
        if expected != total:
            faults.append("placed cells %d, but %s counts %d" % (total, args.report, expected))
        else:
            print("census: total equals the %d cells of %s" % (expected, args.report), file=sys.stderr)

    for fault in faults[:20]:
        print("census: FAIL %s" % fault, file=sys.stderr)
    if faults:
        print("census: FAIL %d faults" % len(faults), file=sys.stderr)
        return 1
    print("census: every one of %d components has exactly one class" % len(design.components), file=sys.stderr)
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"name": args.name, "cells": dict(counts), "area_um2": dict(areas)}, handle, indent=1, sort_keys=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
