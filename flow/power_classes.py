#!/usr/bin/env python3
"""Sign-off power by cell class"""

import argparse
import collections
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_census import classify, netlist_instances
from layout_files import Def, read_lef_sizes

# Power classes in the order of the table, and the census classes each takes
CLASSES = [
    ("memories", ["block fakeregfile_128x64"]),
    ("clock network", ["clock tree", "clock gates"]),
    ("registers", ["synthesized registers"]),
    ("combinational logic", ["synthesized logic", "tie cells", "repair logic", "reset branch"]),
    ("hold buffers", ["hold buffers"]),
    ("repair buffers", ["repair buffers", "port buffers"]),
    ("spares", ["spare cells", "spare tie cells"]),
    ("physical cells", ["taps", "fillers", "decaps"]),
]
POWER_CLASS = {census: power for power, members in CLASSES for census in members}
SIDES = ["switching", "internal", "leakage"]
COLUMNS = {"switching": "switching_w", "internal": "internal_w", "leakage": "leakage_w", "total": "total_w"}

# Largest difference allowed between a sum here and the sign-off's figure, in mW
TOLERANCE_MW = 0.1

SLICE_NOTE = re.compile(r"each (\S+) counts with the ([\d.]+) mW of its own run")


def fail(message):
    sys.exit("power_classes: FAIL %s" % message)


def read_report(path):
    if not os.path.isfile(path):
        fail("%s is missing" % path)
    with open(path) as handle:
        report = json.load(handle)
    try:
        power = report["checks"]["power"]
        figures = {name: entry["value"] for name, entry in power["figures"].items()}
    except (KeyError, TypeError):
        fail("%s has no power figures" % path)
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            fail("%s has no figure %s" % (path, name))
    run = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), None)
    if run is None:
        fail("%s has no power total item" % path)
    return figures, power.get("notes", []), run


def read_instances(path):
    if not os.path.isfile(path):
        fail("%s is missing" % path)
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = {"instance", "cell"} | set(COLUMNS.values())
        missing -= set(reader.fieldnames or [])
        if missing:
            fail("%s lacks the columns %s" % (path, ", ".join(sorted(missing))))
        for number, row in enumerate(reader, 2):
            try:
                values = {side: float(row[column]) * 1e3 for side, column in COLUMNS.items()}
            except (TypeError, ValueError):
                fail("%s line %d can't be read" % (path, number))
            rows.append((row["instance"], row["cell"], values))
    if not rows:
        fail("%s holds no instance" % path)
    return rows


def class_power(level, instances, netlist, design, sizes):
    """Sums each power class of one level, in mW, and checks the instances against the layout."""
    print("power_classes: %s: reading %s" % (level, netlist), file=sys.stderr)
    synthesized = netlist_instances(netlist)
    print("power_classes: %s: reading %s" % (level, design), file=sys.stderr)
    layout = Def(design)

    sums = collections.defaultdict(lambda: collections.Counter())
    blocks = collections.Counter()
    faults = []
    seen = set()
    for name, master, values in instances:
        seen.add(name)
        if name not in layout.components:
            faults.append("%s (%s) is not in %s" % (name, master, design))
            continue
        if layout.components[name][0] != master:
            faults.append("%s is %s in the power report and %s in the layout" % (name, master, layout.components[name][0]))
            continue
        if master not in sizes:
            faults.append("%s: master %s is in no LEF" % (name, master))
            continue
        kind = classify(name, master, sizes[master][2] or "", synthesized)
        if kind == "synthesized logic" and master.startswith("ICG"):
            kind = "clock gates"
        if kind is not None and kind.startswith("block ") and kind not in POWER_CLASS:
            blocks[master] += 1
            if any(values.values()):
                faults.append("%s: block %s has power of its own in this run" % (name, master))
            continue
        if kind not in POWER_CLASS:
            faults.append("%s (%s): no class" % (name, master))
            continue
        sums[POWER_CLASS[kind]].update(values)
    missing = [name for name in layout.components if name not in seen]
    if missing:
        faults.append("%d instances of the layout have no power, such as %s" % (len(missing), missing[0]))
    for fault in faults[:20]:
        print("power_classes: FAIL %s: %s" % (level, fault), file=sys.stderr)
    if faults:
        fail("%s: %d instances can't be classed" % (level, len(faults)))
    print("power_classes: %s: every one of %d instances has exactly one class" % (level, len(instances)), file=sys.stderr)
    return sums, blocks


def check_figure(label, value, figure):
    if abs(value - figure) > TOLERANCE_MW:
        fail("%s: %.3f mW here, %.3f mW in the sign-off's report" % (label, value, figure))
    print("power_classes: %s %.3f mW, the sign-off's %.3f mW" % (label, value, figure), file=sys.stderr)


def total(sums, side):
    return sum(sums[name][side] for name, _ in CLASSES)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-instances", required=True, help="per-instance power of the slice's sign-off")
    parser.add_argument("--slice-report", required=True, help="report.json of the slice's sign-off")
    parser.add_argument("--slice-netlist", required=True, help="synthesized netlist of the slice")
    parser.add_argument("--slice-def", required=True, help="routed DEF of the slice")
    parser.add_argument("--top-instances", required=True, help="per-instance power of the top's sign-off")
    parser.add_argument("--top-report", required=True, help="report.json of the top's sign-off")
    parser.add_argument("--top-netlist", required=True, help="synthesized netlist of the top")
    parser.add_argument("--top-def", required=True, help="routed DEF of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the cells and the slice")
    parser.add_argument("--slices", type=int, default=4, help="slices in the die")
    parser.add_argument("--name", default="", help="title of the table")
    args = parser.parse_args()

    for path in args.lef + [args.slice_netlist, args.slice_def, args.top_netlist, args.top_def]:
        if not os.path.isfile(path):
            fail("%s is missing" % path)
    sizes = read_lef_sizes(args.lef)
    slice_figures, _, slice_run = read_report(args.slice_report)
    top_figures, top_notes, top_run = read_report(args.top_report)

    # Sum each level by class
    levels = {}
    levels["slice"], _ = class_power("slice", read_instances(args.slice_instances), args.slice_netlist,
                                     args.slice_def, sizes)
    levels["top"], blocks = class_power("top", read_instances(args.top_instances), args.top_netlist,
                                        args.top_def, sizes)
    if sum(blocks.values()) != args.slices:
        fail("the top holds %d blocks, not %d slices" % (sum(blocks.values()), args.slices))

    # Hold each level to its own sign-off figures
    for level, figures in (("slice", slice_figures), ("top", top_figures)):
        for side in SIDES:
            check_figure("%s %s" % (level, side), total(levels[level], side), figures["%s_power_mw" % side])

    # The top's run counts each slice with the slice run's total
    counted = [(block, float(value)) for note in top_notes for block, value in SLICE_NOTE.findall(note)]
    if len(counted) != 1:
        fail("the top's report does not say which power each slice counts with")
    block, slice_counted = counted[0]
    if abs(slice_counted - slice_figures["power_mw"]) > 0.01:
        fail("the top counts each %s with %.2f mW, the slice's report gives %.2f mW" %
             (block, slice_counted, slice_figures["power_mw"]))

    # Compose the die as the sign-off does: the top's own cells and memories and four slices
    die = collections.defaultdict(lambda: collections.Counter())
    for name, _ in CLASSES:
        die[name].update(levels["top"][name])
        for _ in range(args.slices):
            die[name].update(levels["slice"][name])
    die_total = sum(total(die, side) for side in SIDES)
    check_figure("die total", die_total, top_figures["power_mw"])

    # Print the table
    rule = "=====  ====================  =========  ========  =======  =======  ====="
    lines = [rule, "Level  Class                 Switching  Internal  Leakage  Total    Share",
             "                             mW         mW        mW       mW       %", rule]
    for level, sums in (("slice", levels["slice"]), ("top", levels["top"]), ("die", die)):
        level_total = sum(total(sums, side) for side in SIDES)
        for name, _ in CLASSES:
            values = sums[name]
            if name == "physical cells" and not any(values.values()):
                continue
            lines.append("%-5s  %-20s  %9.3f  %8.3f  %7.3f  %7.3f  %5.1f" %
                         (level, name, values["switching"], values["internal"], values["leakage"],
                          values["total"], 100.0 * values["total"] / level_total))
        lines.append("%-5s  %-20s  %9.3f  %8.3f  %7.3f  %7.3f  %5.1f" %
                     (level, "total", total(sums, "switching"), total(sums, "internal"), total(sums, "leakage"),
                      level_total, 100.0))
    lines.append(rule)
    if args.name:
        lines = [".. table:: " + args.name, ""] + ["   " + line for line in lines]
    if not any(any(sums["physical cells"].values()) for sums in levels.values()):
        lines += ["", "Taps and fillers draw no power in these runs, so they have no row."]
    top_own = sum(total(levels["top"], side) for side in SIDES)
    top_memories = levels["top"]["memories"]["total"]
    lines += ["",
              "Slice: %s." % slice_run,
              "Top: %s." % top_run,
              "The die is the top's own cells (%.3f mW) and its memories (%.3f mW), plus %d slices of %.3f mW each, "
              "%.3f mW in all, as the sign-off counts it. The sign-off's power_mw of the top is %.3f mW." %
              (top_own - top_memories, top_memories, args.slices, slice_figures["power_mw"], die_total,
               top_figures["power_mw"])]
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
