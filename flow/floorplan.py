#!/usr/bin/env python3
"""Outline of a level, sized from the measured cell area of its netlist."""

import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import netlist_masters, read_lef_sizes, read_settings

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
SCAN_SWAP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$")


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def cell_area(masters, sizes):
    logic = 0.0
    scan = 0.0
    flops = 0
    memories = 0
    for master, count in masters.items():
        if master not in sizes:
            continue
        width, height, kind = sizes[master]
        if kind and kind.startswith("BLOCK"):
            memories += count
            continue
        logic += width * height * count
        swap = SCAN_SWAP.match(master)
        if swap:
            flops += count
            scan_width = sizes["SDFHx%s_ASAP7_75t_%s" % swap.groups()][0]
            scan += (scan_width - width) * height * count
    return logic, scan, flops, memories


def slice_outline(settings, area, macro_size):
    margin = float(settings["core_margin"])
    die_height = float(settings["die_height"])
    core_height = die_height - 2 * margin
    halo = float(settings["memory_halo"])
    width, height = macro_size
    pairs = 3
    blocked = pairs * (2 * width + 2 * halo) * (height + halo)
    tap_width = SITE_WIDTH
    rows = round(core_height / ROW_HEIGHT)

    # Grow the core until the cells and their taps fill the target share,
    # unless the outline is frozen
    frozen = settings.get("frozen_die_width")
    core_width = float(frozen) - 2 * margin if frozen else 20.0
    for _ in range(1 if frozen else 50):
        taps = rows * (core_width / float(settings["tap_distance"]) + 2 + 2 * pairs) * tap_width * ROW_HEIGHT
        free = (area + taps) / float(settings["target_utilization"])
        if not frozen:
            core_width = snap_up((free + blocked) / core_height, 2 * SITE_WIDTH)
    free = core_width * core_height - blocked
    print("floorplan: %.1f%% expected at first placement" % (100 * (area + taps) / free))
    die_width = round(core_width + 2 * margin, 3)
    return {
        "die": [0.0, 0.0, die_width, die_height],
        "core": [margin, margin, round(margin + core_width, 3), round(die_height - margin, 3)],
        "taps_um2": round(taps, 1),
    }


def top_outline(settings, slice_plan):
    slice_width = slice_plan["die"][2]
    slice_height = slice_plan["die"][3]
    margin = float(settings["core_margin"])
    slices = int(settings["slice_count"])
    die_width = snap_up(float(settings["west_strip"]) + slice_width + float(settings["east_strip"]), 2 * SITE_WIDTH)
    die_height = snap_up(die_width * float(settings["aspect_ratio"]), ROW_HEIGHT)

    # The north and south margins are as wide as the channels between slices,
    # so the channel between the second and third slices lies at mid-height.
    channel = (die_height - slices * slice_height) / (slices + 1)
    return {
        "die": [0.0, 0.0, round(die_width, 3), round(die_height, 3)],
        "core": [margin, margin, round(die_width - margin, 3), round(die_height - margin, 3)],
        "channel_um": round(channel, 3),
        "slice_size_um": [slice_width, slice_height],
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", nargs="+", required=True, help="settings files, a later one replacing values")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--final", action="store_true", help="the netlist is the final revision's")
    parser.add_argument("--slice-plan", help="floorplan.json of the slice, for the top")
    parser.add_argument("--out", required=True, help="folder for floorplan.json and outline.tcl")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    masters = netlist_masters(args.netlist)
    if args.slice_plan:
        with open(args.slice_plan) as handle:
            slice_plan = json.load(handle)
        sizes[settings["block_master"]] = tuple(slice_plan["die"][2:]) + ("BLOCK",)
    logic, scan, flops, memories = cell_area(masters, sizes)
    growth = 1.0 if args.final else float(settings["final_growth"])
    area = (logic + scan) * growth * float(settings["placement_growth"])
    print("floorplan: %d cells, %.1f um2 of logic, %.1f um2 more for %d scan flops, %d macros"
          % (sum(masters.values()) - memories, logic, scan, flops, memories))
    print("floorplan: %.1f um2 expected at first placement of the final revision" % area)

    if args.slice_plan:
        plan = top_outline(settings, slice_plan)
        if plan["channel_um"] > float(settings["max_channel"]) or plan["channel_um"] < 0:
            sys.exit("floorplan: channel of %.2f um is outside 0 to %s um" % (plan["channel_um"], settings["max_channel"]))
    else:
        memory = sizes[settings["memory_master"]]
        plan = slice_outline(settings, area, memory[:2])
    plan.update(logic_um2=round(logic, 1), scan_um2=round(scan, 1), expected_um2=round(area, 1), final_netlist=args.final)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "floorplan.json"), "w") as handle:
        json.dump(plan, handle, indent=2)
    with open(os.path.join(args.out, "outline.tcl"), "w") as handle:
        handle.write("# Outline written by flow/floorplan.py\n")
        handle.write("set die_area {%s}\n" % " ".join("%.3f" % value for value in plan["die"]))
        handle.write("set core_area {%s}\n" % " ".join("%.3f" % value for value in plan["core"]))
    die = plan["die"]
    print("floorplan: die %.3f x %.3f um, core %s" % (die[2], die[3], plan["core"]))


if __name__ == "__main__":
    main()
