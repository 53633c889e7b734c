#!/usr/bin/env python3
"""Pin plan of a level, written as place_pin commands."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import Def, read_settings

# Track grids of the pin layers (offset, pitch)
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}
SPACING_TRACKS = 3


def bit_key(name):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    return match.group(1), int(match.group(2) or 0)


def ports(design, *prefixes):
    names = [name for name in design.pins if bit_key(name)[0].startswith(prefixes)]
    return sorted(names, key=bit_key)


def snap(value, layer):
    offset, pitch = TRACKS[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 3)


def spread(names, low, high, layer):
    """Places names evenly from high down to low, on distinct tracks."""
    pitch = TRACKS[layer][1]
    if len(names) > 1 and (high - low) / (len(names) - 1) < SPACING_TRACKS * pitch:
        sys.exit("pins: %d pins do not fit between %.2f and %.2f um" % (len(names), low, high))
    step = (high - low) / max(len(names) - 1, 1)
    return {name: snap(high - index * step, layer) for index, name in enumerate(names)}


def plan_slice(design, settings):
    die = design.die
    layer = settings["pin_layer"]
    margin = 2 * float(settings["core_margin"])
    west_names = (ports(design, "rst_n", "scan_en", "scan_in") + ports(design, "ctl_") + ["clk"]
                  + ports(design, "err_") + ports(design, "smp_"))
    east_names = (ports(design, "tap_valid") + ports(design, "tap_kind") + ports(design, "tap_index")
                  + ports(design, "tap_data") + ports(design, "scan_out"))
    plan = {}
    for name, y in spread(west_names, die[1] + margin, die[3] - margin, layer).items():
        plan[name] = ("west", layer, die[0], y)
    for name, y in spread(east_names, die[1] + margin, die[3] - margin, layer).items():
        plan[name] = ("east", layer, die[2], y)
    return plan


def plan_top(design, settings, slice_pins, slice_plan):
    die = design.die
    side_layer = settings["pin_layer"]
    north_layer = settings["north_pin_layer"]
    margin = 2 * float(settings["core_margin"])
    plan = {}

    # Clock at mid-height, between the second and third slices
    slices = sorted((name for name, (master, place) in design.components.items() if master == settings["block_master"]),
                    key=lambda name: -design.components[name][1][2])
    heights = [design.components[name][1][2] for name in slices]
    slice_height = slice_plan["die"][3]
    middle = (heights[1] + heights[2] + slice_height) / 2
    plan["clk"] = ("west", side_layer, die[0], snap(middle, side_layer))

    # West link, split around the clock
    west = ports(design, "w_")
    gap = 1.0
    half = len(west) // 2
    for name, y in spread(west[:half], middle + gap, die[3] - margin, side_layer).items():
        plan[name] = ("west", side_layer, die[0], y)
    for name, y in spread(west[half:], die[1] + margin, middle - gap, side_layer).items():
        plan[name] = ("west", side_layer, die[0], y)

    # East link: each slice's taps level with its own tap pins
    slice_width = 96
    for index, name in enumerate(slices):
        origin_y = design.components[name][1][2]
        for bit in range(slice_width):
            y = origin_y + slice_pins["tap_data[%d]" % bit][3]
            plan["e_data[%d]" % (index * slice_width + bit)] = ("east", side_layer, die[2], snap(y, side_layer))
    control = ports(design, "e_valid") + ports(design, "e_kind") + ports(design, "e_index")
    top_of_slices = heights[0] + slice_height
    for name, y in spread(control, top_of_slices + 0.5, die[3] - margin, side_layer).items():
        plan[name] = ("east", side_layer, die[2], y)

    # North edge: reset, scan enable and the slices' scan inputs over the west
    # strip. All scan outputs, and the top's own scan inputs, over the east
    # strip, where the top's registers reach the north edge.
    scan_in = ports(design, "scan_in")
    scan_out = ports(design, "scan_out")
    chains = int(settings["slice_count"]) * int(settings["slice_chains"])
    slice_in = [name for name in scan_in if bit_key(name)[1] < chains]
    own = [name for name in scan_in + scan_out if bit_key(name)[1] >= chains]
    slice_out = [name for name in scan_out if bit_key(name)[1] < chains]
    west_end = float(settings["west_strip"]) - margin
    east_start = die[2] - float(settings["east_strip"]) - 12.0
    for name, x in spread(["rst_n", "scan_en"] + slice_in, die[0] + margin, west_end, north_layer).items():
        plan[name] = ("north", north_layer, x, die[3])
    for name, x in spread(slice_out + own, east_start, die[2] - margin, north_layer).items():
        plan[name] = ("north", north_layer, x, die[3])
    return plan


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", nargs="+", required=True, help="settings files, a later one replacing values")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF after macro placement")
    parser.add_argument("--slice-dir", help="layout folder of the slice, for the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    design = Def(args.def_file)
    if args.slice_dir:
        with open(os.path.join(args.slice_dir, "pins.json")) as handle:
            slice_pins = json.load(handle)
        with open(os.path.join(args.slice_dir, "floorplan.json")) as handle:
            slice_plan = json.load(handle)
        plan = plan_top(design, settings, slice_pins, slice_plan)
    else:
        plan = plan_slice(design, settings)

    missing = sorted(set(design.pins) - set(plan))
    if missing:
        sys.exit("pins: no place for %s" % " ".join(missing))
    places = [(side, x if side in ("north", "south") else y) for side, layer, x, y in plan.values()]
    if len(set(places)) != len(places):
        sys.exit("pins: two pins share a track")

    with open(os.path.join(args.out, "pins.json"), "w") as handle:
        json.dump(plan, handle, indent=1, sort_keys=True)
    with open(os.path.join(args.out, "pins.tcl"), "w") as handle:
        handle.write("# Pin places written by flow/pins.py\n")
        for name in sorted(plan, key=bit_key):
            side, layer, x, y = plan[name]
            handle.write("place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -force_to_die_boundary\n" % (name, layer, x, y))
    for side in ("west", "east", "north", "south"):
        count = sum(1 for entry in plan.values() if entry[0] == side)
        if count:
            print("pins: %d on the %s edge" % (count, side))


if __name__ == "__main__":
    main()
