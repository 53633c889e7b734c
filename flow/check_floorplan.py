#!/usr/bin/env python3
"""Holds a placed level and its layout settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import Def, read_lef_sizes, read_settings, union_area

TOLERANCE = 0.002


class Check:
    def __init__(self):
        self.misses = 0

    def expect(self, passed, what):
        print("%s  %s" % ("ok  " if passed else "MISS", what))
        if not passed:
            self.misses += 1


def box_of(design, sizes, name):
    master, place = design.components[name]
    width, height, _ = sizes[master]
    if place[3] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (place[1], place[2], place[1] + width, place[2] + height)


def overlaps(first, second):
    return first[0] < second[2] - TOLERANCE and second[0] < first[2] - TOLERANCE and \
        first[1] < second[3] - TOLERANCE and second[1] < first[3] - TOLERANCE


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def clip(box, frame):
    return (max(box[0], frame[0]), max(box[1], frame[1]), min(box[2], frame[2]), min(box[3], frame[3]))


def check_utilization(check, design, sizes, settings, macros, core):
    halo = float(settings["memory_halo"])
    blocked = union_area([clip(grow(box, halo), core) for box in macros.values()])
    # Count spare cells apart, as the outline's target does
    cells = 0.0
    spares = 0.0
    for name, (master, place) in design.components.items():
        if master in sizes and not (sizes[master][2] or "").startswith("BLOCK"):
            area = sizes[master][0] * sizes[master][1]
            if name.startswith("spare_"):
                spares += area
            else:
                cells += area
    free = (core[2] - core[0]) * (core[3] - core[1]) - blocked
    utilization = cells / free
    low, high = (float(value) for value in settings["utilization_limits"])
    check.expect(low <= utilization <= high, "utilization %.1f%% (%.1f um2 of cells over %.1f um2, spares' %.1f um2 apart), "
                 "limits %.0f%% to %.0f%%" % (100 * utilization, cells, free, spares, 100 * low, 100 * high))


def check_keepouts(check, design, sizes, settings, macros, core):
    halo = float(settings["memory_halo"])
    for name, box in macros.items():
        check.expect(box[0] >= core[0] - TOLERANCE and box[1] >= core[1] - TOLERANCE and
                     box[2] <= core[2] + TOLERANCE and box[3] <= core[3] + TOLERANCE, "%s lies in the core" % name)
    names = sorted(macros)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            if overlaps(macros[name], macros[other]):
                check.expect(False, "%s overlaps %s" % (name, other))
    intruders = []
    for name, (master, place) in design.components.items():
        if name in macros or master not in sizes or place is None:
            continue
        box = box_of(design, sizes, name)
        for macro, macro_box in macros.items():
            if overlaps(box, grow(macro_box, halo)):
                intruders.append((name, macro))
    check.expect(not intruders, "no cell in a macro's %.2f um keep-out%s"
                 % (halo, "" if not intruders else ": %s in %s and %d more" % (intruders[0] + (len(intruders) - 1,))))


def check_slice_macros(check, design, settings, macros, core):
    memories = sorted((name for name, (master, _) in design.components.items() if master == settings["memory_master"]),
                      key=lambda name: macros[name][0])
    check.expect(len(memories) == 6, "six tap memories (%d)" % len(memories))
    for name in memories:
        check.expect(abs(macros[name][1] - core[1]) < 0.1, "%s flush with the south edge" % name)
    for west, east in zip(memories[0::2], memories[1::2]):
        west_orient = design.components[west][1][3]
        east_orient = design.components[east][1][3]
        check.expect(west_orient == "N" and east_orient == "FN" and abs(macros[west][2] - macros[east][0]) < TOLERANCE,
                     "%s and %s back to back, pins facing west and east (%s, %s)" % (west, east, west_orient, east_orient))


def check_top_macros(check, design, settings, macros, core):
    slices = sorted((name for name, (master, _) in design.components.items() if master == settings["block_master"]))
    check.expect(len(slices) == int(settings["slice_count"]), "%d slices placed" % len(slices))
    tops = [macros[name][3] for name in slices]
    check.expect(tops == sorted(tops, reverse=True), "slices stacked north to south in name order")
    for upper, lower in zip(slices, slices[1:]):
        channel = macros[upper][1] - macros[lower][3]
        check.expect(0 <= channel <= float(settings["max_channel"]) + TOLERANCE,
                     "channel of %.2f um between %s and %s" % (channel, upper, lower))
    for name in slices:
        check.expect(design.components[name][1][3] == "N", "%s not turned (%s)" % (name, design.components[name][1][3]))
    memories = sorted(name for name, (master, _) in design.components.items() if master == settings["memory_master"])
    middle = (design.die[1] + design.die[3]) / 2
    check.expect(len(memories) == 4, "four snapshot memories (%d)" % len(memories))
    check.expect(len({round(macros[name][0], 3) for name in memories}) == 1, "snapshot memories in one column")
    for name in memories:
        check.expect(design.components[name][1][3] == "FN", "%s pins facing east" % name)
    north = [name for name in memories if macros[name][1] >= middle - TOLERANCE]
    check.expect(north == memories[:2], "bank 0 north of mid-height, bank 1 south (%s)" % " ".join(north))


def pin_side(design, pin):
    x, y = pin["place"]
    lx, ly, ux, uy = design.die
    distances = {"west": x - lx, "east": ux - x, "south": y - ly, "north": uy - y}
    return min(distances, key=distances.get)


def check_pins(check, design, settings):
    sides = {}
    words = settings["pin_sides"]
    side = None
    for word in words:
        if word in ("west", "east", "north", "south"):
            side = word
        else:
            sides[word] = side
    wrong = []
    for name, pin in design.pins.items():
        if name.startswith(("VDD", "VSS")):
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        matches = [prefix for prefix in sides if base == prefix or (prefix.endswith("_") and base.startswith(prefix))]
        if not matches or pin["place"] is None:
            wrong.append("%s (no side)" % name)
            continue
        expected = sides[max(matches, key=len)]
        found = pin_side(design, pin)
        if found != expected:
            wrong.append("%s on the %s edge, not %s" % (name, found, expected))
    check.expect(not wrong, "every pin on its edge (%d pins)%s" % (len(design.pins), "" if not wrong else ": " + ", ".join(wrong[:5])))


def edge_order(design):
    """Signal pins of each edge, in order along it: west and east from south, north and south from west"""
    order = {}
    for name, pin in design.pins.items():
        if name.startswith(("VDD", "VSS")) or pin["place"] is None:
            continue
        side = pin_side(design, pin)
        along = pin["place"][1] if side in ("west", "east") else pin["place"][0]
        order.setdefault(side, []).append((along, name))
    return {side: [name for _, name in sorted(pins)] for side, pins in order.items()}


def check_pin_order(check, design, reference_path):
    reference = edge_order(Def(reference_path))
    found = edge_order(design)
    for side in sorted(set(reference) | set(found)):
        expected = reference.get(side, [])
        pins = found.get(side, [])
        first = next((index for index, (one, other) in enumerate(zip(pins, expected)) if one != other), None)
        detail = "" if pins == expected else ": %d pins against %d%s" % (
            len(pins), len(expected), "" if first is None else ", first differs at %s" % pins[first])
        check.expect(pins == expected, "%s edge in the order of %s%s" % (side, os.path.basename(reference_path), detail))


def sinks(design, drives, net, buffers):
    """Pins that a net reaches through buffers and inverter pairs, in true polarity."""
    found = []
    pending = [(net, False)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if (current, inverted) in seen:
            continue
        seen.add((current, inverted))
        for inst, pin in design.nets.get(current, []):
            master = design.components.get(inst, (None,))[0]
            kind = buffers.match(master) if master else None
            if kind and pin == "A":
                flip = inverted != (kind.group(1) == "INV")
                pending.extend((output, flip) for output in drives.get(inst, []))
            elif not inverted:
                found.append((inst, pin))
    return found


def check_chains(check, design, settings, chain_path):
    chains = []
    with open(chain_path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chains.append({"in": words[2], "out": words[3], "count": int(words[4]), "flops": []})
            else:
                chains[-1]["flops"].append(words[0])
    expected = int(settings["scan_chains"])
    check.expect(len(chains) == expected, "%d scan chains (%d)" % (expected, len(chains)))

    flops = {name for name, (master, _) in design.components.items() if master.startswith("SDFH")}
    plain = [name for name, (master, _) in design.components.items() if re.match(r"^DFF", master)]
    listed = [name for chain in chains for name in chain["flops"]]
    check.expect(not plain, "every flop is a scan flop%s" % ("" if not plain else " (%d are not)" % len(plain)))
    check.expect(set(listed) == flops and len(listed) == len(flops),
                 "chains hold every scan flop once (%d listed, %d placed)" % (len(listed), len(flops)))

    buffers = re.compile(r"^(?:CK)?(BUF|HB|INV)")
    pin_net = {}
    drives = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            if pin == "Y":
                drives.setdefault(inst, []).append(net)

    for index, chain in enumerate(chains):
        broken = []
        source = pin_net.get(("PIN", chain["in"]))
        for flop in chain["flops"]:
            if source is None or (flop, "SI") not in sinks(design, drives, source, buffers):
                broken.append(flop)
            source = pin_net.get((flop, "QN"))
        if source is None or ("PIN", chain["out"]) not in sinks(design, drives, source, buffers):
            broken.append(chain["out"])
        check.expect(not broken and chain["count"] == len(chain["flops"]),
                     "chain %d complete from %s to %s through %d flops%s"
                     % (index, chain["in"], chain["out"], len(chain["flops"]), "" if not broken else ", broken at " + broken[0]))

    enable = pin_net.get(("PIN", "scan_en"))
    reached = {inst for inst, pin in sinks(design, drives, enable, buffers) if pin == "SE"} if enable else set()
    check.expect(flops <= reached, "scan_en reaches every SE (%d of %d)" % (len(reached & flops), len(flops)))

    if "scan_end_reach" in settings:
        reach = float(settings["scan_end_reach"])
        far = []
        for chain in chains:
            for flop in (chain["flops"][0], chain["flops"][-1]):
                y = design.components[flop][1][2]
                if design.die[3] - y > reach:
                    far.append(flop)
        check.expect(not far, "every chain starts and ends within %.0f um of the north edge%s"
                     % (reach, "" if not far else " (%s)" % far[0]))


def check_layers(check, settings, limits_path):
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    routing = limits.get("routing", {})
    top = settings["top_routing_layer"]
    check.expect(top == routing.get("top_layer"), "top routing layer %s in the settings, %s in the limits" % (top, routing.get("top_layer")))
    highest = settings["signal_layers"].split("-")[-1]
    check.expect(highest == top, "signal layers %s end at the top routing layer" % settings["signal_layers"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", nargs="+", required=True, help="settings files, a later one replacing values")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--order-from", help="DEF whose pins give each edge's order, for a derivative on a new outline")
    args = parser.parse_args()

    check = Check()
    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    design = Def(args.def_file, with_nets=True)
    unknown = sorted({master for master, _ in design.components.values() if master not in sizes})
    check.expect(not unknown, "every cell has a size%s" % ("" if not unknown else " (not %s)" % unknown[0]))

    margin = float(settings["core_margin"])
    core = (design.die[0] + margin, design.die[1] + margin, design.die[2] - margin, design.die[3] - margin)
    macros = {name: box_of(design, sizes, name) for name, (master, _) in design.components.items()
              if master in sizes and (sizes[master][2] or "").startswith("BLOCK")}

    check_utilization(check, design, sizes, settings, macros, core)
    check_keepouts(check, design, sizes, settings, macros, core)
    if "block_master" in settings:
        check_top_macros(check, design, settings, macros, core)
    else:
        check_slice_macros(check, design, settings, macros, core)
    check_pins(check, design, settings)
    if args.order_from:
        check_pin_order(check, design, args.order_from)
    check_chains(check, design, settings, args.chains)
    check_layers(check, settings, args.limits)

    if check.misses:
        print("check_floorplan: %d misses" % check.misses)
        sys.exit(1)
    print("check_floorplan: all targets met")


if __name__ == "__main__":
    main()
