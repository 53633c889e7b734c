#!/usr/bin/env python3
"""Spare cells for a functional patch"""

import argparse
import collections
import json
import re
import sys

CONSTANTS = {"1'b0": "TIELO", "1'b1": "TIEHI"}
SPARE = re.compile(r"^spare_([a-z]+)(\d+)_(\d+)_(\w+)$")
FUNCTION = re.compile(r"^([A-Z]+[0-9]*?)(x|xp)[0-9p]+[a-z]*_ASAP7_75t_(L|R|SL)$")


def log(message):
    print("eco_assign: " + message, flush=True)


def fail(message):
    print("eco_assign: FAILED: " + message, file=sys.stderr, flush=True)
    sys.exit(1)


def function_of(master):
    match = FUNCTION.match(master)
    if not match:
        fail("no function in the master name %s" % master)
    return match.group(1)


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    """Instances with their masters and centres in um, and each net's instance pins"""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    places = {}
    masters = {}
    raw = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components, re.M | re.S):
        name, master, rest = match.groups()
        point = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", rest)
        if not point:
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        places[unescape(name)] = (int(point.group(1)) / units + width / 2, int(point.group(2)) / units + height / 2)
        masters[unescape(name)] = master
        raw[unescape(name)] = name
    nets = {}
    pins_of = collections.defaultdict(dict)
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\( \S+ \S+ \))*)", section, re.M):
        net = unescape(match.group(1))
        pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
        nets[net] = pins
        raw[net] = match.group(1)
        for inst, pin in pins:
            pins_of[inst][pin] = net
    return places, masters, nets, pins_of, raw


def centroid(points):
    if not points:
        return None
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def main():
    parser = argparse.ArgumentParser(description="Give each patch cell the nearest free spare of its function.")
    parser.add_argument("--patch", required=True, help="patch from eco_patch.py")
    parser.add_argument("--def", dest="layout", required=True, help="routed layout with spares")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach-um", type=float, default=40.0, help="farthest spare from its patch cell's place")
    parser.add_argument("--fanout", type=int, default=8, help="most loads on one patch net before it takes buffers")
    parser.add_argument("--source-um", type=float, default=80.0,
                        help="wire that a layout register drives within the slew limit at the slow corner")
    parser.add_argument("--drive-um", type=float, default=160.0,
                        help="wire that an x1 inverter or buffer drives within the slew limit at the slow corner")
    parser.add_argument("--strong-drive-um", type=float, default=210.0,
                        help="the same for a stronger one, whose wire's own resistance then limits it")
    parser.add_argument("--long-um", type=float, default=60.0,
                        help="distance from a layout driver to a patch cell's loads beyond which the driver gets help")
    parser.add_argument("--gather", action="store_true",
                        help="place a cell whose inputs all come from far beside their drivers, and buffer every "
                             "patch net longer than its driver's reach")
    parser.add_argument("--tcl", required=True, help="edits for the layout stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    def drive_reach(master):
        return args.drive_um if strength(master) <= 1 else args.strong_drive_um

    patch = json.load(open(args.patch))
    sizes = read_lef_sizes(args.lef)
    places, masters, nets, pins_of, raw = read_def(args.layout, sizes)
    log("%d instances and %d nets in %s" % (len(places), len(nets), args.layout))

    # Free spares: gates whose output is open, flops left out
    free = collections.defaultdict(list)
    spares = {}
    for name, master in masters.items():
        match = SPARE.match(name)
        if not match or master.startswith(("TIE", "SDFH")):
            continue
        spares[name] = (match.group(1), master)
        outputs = [pin for pin, net in pins_of.get(name, {}).items() if pin in ("Y", "Z", "QN")]
        if not outputs:
            free[function_of(master)].append(name)
    total = {function: len(names) for function, names in free.items()}
    log("free spares: %s" % ", ".join("%d %s" % (count, function) for function, count in sorted(total.items())))

    cells = {}
    for cell in patch["cells"]:
        if len(cell["outputs"]) != 1:
            fail("patch cell %s has no single output" % cell["name"])
        cells[cell["name"]] = {"master": cell["master"], "pins": dict(cell["inputs"], **cell["outputs"]),
                               "output": list(cell["outputs"].values())[0], "inputs": cell["inputs"]}
    driver = {cell["output"]: name for name, cell in cells.items()}
    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        for pin, net in cell["inputs"].items():
            loads[net].append((name, pin))
    rewired = collections.defaultdict(list)
    for rewire in patch["rewires"]:
        if rewire["instance"] not in places:
            fail("rewired instance %s is not in the layout" % rewire["instance"])
        rewired[rewire["new_net"]].append((rewire["instance"], rewire["pin"]))
    sources = {}
    copies = {net: [tuple(item) for item in items] + [(net, ends)] for net, items in patch.get("copies", {}).items()
              for ends in [patch["layout_nets"][net]["sources"][0].rsplit("/", 1)[0]]}
    for net, ends in patch.get("layout_nets", {}).items():
        if net in CONSTANTS:
            continue
        if net not in nets:
            fail("layout net %s of the patch is not in %s" % (net, args.layout))
        sources[net] = [end.rsplit("/", 1)[0] for end in ends["sources"]]
    for net in loads:
        if net not in driver and net not in nets and net not in CONSTANTS:
            fail("patch net %s has neither a patch driver nor a layout net" % net)

    # Names of the nets that this stage adds, kept apart from the layout's, which an earlier patch may have
    # named the same way
    taken = set(nets) | {cell["output"] for cell in cells.values()}

    def unique(name):
        candidate, number = name, 1
        while candidate in taken:
            candidate = "%s_%d" % (name, number)
            number += 1
        taken.add(candidate)
        return candidate

    # Place cells from the rewired pins back toward their inputs. Each takes the free spare of its function with
    # the shortest wire to its drivers and loads placed so far; a hardened block's pins are left out, since
    # its centre lies far from them.
    placed = {}
    used = set()
    remaining = set(cells)
    order = []
    detours = {}
    drive_buffers = []
    def net_span(net):
        points = [places[end] for end, _ in nets.get(net, []) if end in places]
        if not points:
            return 0.0
        return (max(x for x, _ in points) - min(x for x, _ in points) +
                max(y for _, y in points) - min(y for _, y in points))

    def stages_from(origin, sink_centre, span=0.0):
        def stages(spare):
            first = (distance(origin, places[spare]) + span) / args.source_um
            second = distance(places[spare], sink_centre) / drive_reach(masters[spare])
            return (round(max(first, second), 3), distance(origin, places[spare]), spare)
        return stages

    def choose(name):
        """The spare for a patch cell, its difficulty (above 1 fails), and why it would fail"""
        cell = cells[name]
        sinks = [places[inst] for inst, _ in rewired.get(cell["output"], [])]
        sinks += [places[placed[load]] for load, _ in loads.get(cell["output"], [])]
        if not sinks:
            fail("patch cell %s drives nothing" % name)
        sink_centre = centroid(sinks)
        function = function_of(cell["master"])
        candidates = [spare for spare in free[function] if spare not in used]
        if not candidates:
            fail("no free spare %s is left for patch cell %s" % (function, name))

        # An input with copies along its tree takes the copy whose driver stands nearest this cell's loads
        for pin, net in sorted(cell["inputs"].items()):
            options = [(distance(places[inst], sink_centre) + net_span(copy), copy, inst)
                       for copy, inst in copies.get(net, []) if inst in places and copy in nets]
            if options:
                _, copy, inst = min(options)
                cell["inputs"][pin] = cell["pins"][pin] = copy
                sources[copy] = [inst]

        # Inputs whose layout driver stands far from this cell's loads
        far = {}
        for pin, net in cell["inputs"].items():
            drivers = [places[inst] for inst in sources.get(net, [])
                       if inst in places and not masters[inst].startswith("lodos_slice")]
            if drivers and distance(drivers[0], sink_centre) > args.long_um:
                far[pin] = (net, drivers[0])

        # A cell that reads only layout nets, two or more of them from far, stands by their drivers, and its
        # own output takes the long way, buffered below
        live = [net for net in cell["inputs"].values() if net not in CONSTANTS]
        gathered = args.gather and len(far) >= 2 and len(far) == len(live)
        if gathered:
            sinks = [origin for _, origin in far.values()]
            sink_centre = centroid(sinks)
            far = {}

        # The wire counts to the loads and the near drivers; a far driver gets a repeater of its own
        ends = list(sinks)
        for pin, net in cell["inputs"].items():
            if net in driver and driver[net] in placed:
                ends.append(places[placed[driver[net]]])
            if pin in far:
                continue
            for inst in sources.get(net, []):
                if inst in places and not masters[inst].startswith("lodos_slice"):
                    ends.append(places[inst])
        median = (sorted(point[0] for point in ends)[len(ends) // 2], sorted(point[1] for point in ends)[len(ends) // 2])
        floor = sum(distance(median, point) for point in ends)

        # An inverter or buffer on a long path becomes its repeater: the spare whose worse stage, from the driver
        # to the spare and from the spare to the loads, takes the smaller share of its drive's reach
        if function in ("INV", "BUF") and len(cell["inputs"]) == 1 and far:
            net, origin = list(far.values())[0]
            stages = stages_from(origin, sink_centre, net_span(net))
            best = min(candidates, key=stages)
            why = ("no free spare %s lets patch cell %s repeat the long net %s within reach of the drives; the best, "
                   "%s, needs %.2f times that" % (function, name, net, best, stages(best)[0]))
            if stages(best)[0] <= 1:
                return stages(best)[0], best, distance(places[best], origin), {}, sink_centre, why

            # Otherwise it stands by its loads, and a buffer beside the driver repeats its input
            ends = sinks + [origin]
            median = (sorted(point[0] for point in ends)[len(ends) // 2],
                      sorted(point[1] for point in ends)[len(ends) // 2])
            floor = sum(distance(median, point) for point in ends)

        # A near layout driver keeps its whole net, the new branch included, within its reach
        near = []
        for pin, net in cell["inputs"].items():
            if pin in far or net not in nets:
                continue
            for inst in sources.get(net, []):
                if inst in places and not masters[inst].startswith("lodos_slice"):
                    near.append((places[inst], net_span(net)))

        def cost(spare):
            wire = sum(distance(places[spare], point) for point in ends)
            over = any(distance(origin, places[spare]) + span > args.source_um for origin, span in near)
            return (over, round(wire - floor, 3), distance(places[spare], sink_centre), spare)
        best = min(candidates, key=cost)

        # With --gather, a near driver whose net no spare keeps within reach gets a repeater as a far one does
        if cost(best)[0] and args.gather:
            for pin, net in cell["inputs"].items():
                if pin in far or net not in nets:
                    continue
                drivers = [places[inst] for inst in sources.get(net, [])
                           if inst in places and not masters[inst].startswith("lodos_slice")]
                if drivers and any(distance(drivers[0], places[spare]) + net_span(net) > args.source_um
                                   for spare in [best]):
                    far[pin] = (net, drivers[0])
            near = [(origin, span) for origin, span in near
                    if not any(origin == driver for _, driver in far.values())]
            kept = [point for point in ends if not any(point == driver for _, driver in far.values())]
            floor = sum(distance(centroid(kept), point) for point in kept)
            ends[:] = kept
            best = min(candidates, key=cost)
        if cost(best)[0]:
            why = ("no free spare %s for patch cell %s keeps its layout driver's net within %.0f um"
                   % (function, name, args.source_um))
            return 2.0, best, cost(best)[1], far, sink_centre, why
        detour = cost(best)[1]
        why = ("no free spare %s within %.0f um of detour for patch cell %s near (%.1f, %.1f); the best, %s, adds %.1f um"
               % (function, args.reach_um, name, sink_centre[0], sink_centre[1], best, detour))
        return detour / args.reach_um, best, detour, far, sink_centre, why

    # Place cells from the rewired pins back toward their inputs, the hardest to place first
    while remaining:
        ready = [name for name in sorted(remaining)
                 if all(load in placed for load, _ in loads.get(cells[name]["output"], []))]
        if not ready:
            fail("the patch holds a loop among %s" % ", ".join(sorted(remaining)[:5]))
        while ready:
            choices = {name: choose(name) for name in ready}
            name = max(ready, key=lambda item: (choices[item][0], item))
            difficulty, best, detour, far, sink_centre, why = choices[name]
            if difficulty > 1:
                fail(why)
            placed[name] = best
            detours[name] = detour
            used.add(best)
            order.append(name)
            remaining.discard(name)
            ready.remove(name)

            # Any other long input takes the free buffer that best repeats it. The layout driver's own net counts
            # against its reach, and where no one buffer closes the way, a buffer within the driver's reach and
            # nearest the loads repeats it first, up to three in a row.
            for pin, (net, origin) in sorted(far.items()):
                chain = []
                start, span, reach = origin, net_span(net), args.source_um
                while True:
                    buffers_free = [spare for spare in free["BUF"] if spare not in used]
                    if not buffers_free:
                        fail("no free spare buffer is left for the long net %s" % net)

                    def stages(spare):
                        first = (distance(start, places[spare]) + span) / reach
                        second = distance(places[spare], sink_centre) / drive_reach(masters[spare])
                        return (round(max(first, second), 3), distance(start, places[spare]), spare)
                    best = min(buffers_free, key=stages)
                    if stages(best)[0] <= 1:
                        chain.append(best)
                        used.add(best)
                        break
                    reachable = [spare for spare in buffers_free
                                 if (distance(start, places[spare]) + span) / reach <= 1]
                    step = min(reachable, key=lambda spare: (distance(places[spare], sink_centre), spare)) \
                        if reachable else None
                    if step is None or len(chain) == 2 or \
                            distance(places[step], sink_centre) >= distance(start, sink_centre):
                        fail("no free spare buffer repeats the long net %s within reach of the drives" % net)
                    chain.append(step)
                    used.add(step)
                    start, span, reach = places[step], 0.0, drive_reach(masters[step])
                drive_buffers.append((chain, net, unique("%s_%s_drive" % (name, pin)), name, pin))

    # Split a patch net with many loads among buffers, each beside its share of the loads
    buffers = []
    connections = []
    for name in order:
        cell = cells[name]
        output = cell["output"]
        sinks = [(placed[load], pin) for load, pin in loads.get(output, [])] + rewired.get(output, [])
        # Measure the net by its half perimeter, because the driver charges every branch, and loads on both sides
        # of it carry more wire than the longest branch alone
        ends = [places[placed[name]]] + [places[inst] for inst, _ in sinks]
        span = (max(x for x, _ in ends) - min(x for x, _ in ends) + max(y for _, y in ends) - min(y for _, y in ends))
        if len(sinks) <= args.fanout and (not args.gather or span <= drive_reach(masters[placed[name]])):
            continue
        sinks.sort(key=lambda sink: (places[sink[0]][1], places[sink[0]][0]))
        shares = (len(sinks) + args.fanout - 1) // args.fanout
        for share in range(shares):
            part = sinks[share * len(sinks) // shares:(share + 1) * len(sinks) // shares]
            anchor = centroid([places[inst] for inst, _ in part])
            candidates = [spare for spare in free["BUF"] if spare not in used]
            if not candidates:
                fail("no free spare buffer is left for net %s" % output)
            best = min(candidates, key=lambda spare: (distance(places[spare], anchor) > args.reach_um / 4,
                                                      -strength(masters[spare]), distance(places[spare], anchor), spare))
            if distance(places[best], anchor) > args.reach_um:
                fail("no free spare buffer within %.0f um of (%.1f, %.1f) for net %s" % (args.reach_um, *anchor, output))
            used.add(best)
            branch = unique("%s_branch%d" % (output, share))
            buffers.append((best, output, branch, part))
    moved = {}
    for spare, output, branch, part in buffers:
        connections.append((spare, "A", output))
        connections.append((spare, "Y", branch))
        for inst, pin in part:
            moved[(inst, pin)] = branch

    for chain, net, branch, name, pin in drive_buffers:
        previous = net
        for index, spare in enumerate(chain):
            output = branch if index == len(chain) - 1 else unique("%s_%d" % (branch, index + 1))
            connections.append((spare, "A", previous))
            connections.append((spare, "Y", output))
            previous = output
        moved[(placed[name], pin)] = branch

    # Connections of the used spares and the rewired pins
    # A pin that the patch ties stays on the tie cell of the spare's own group
    for name in order:
        spare = placed[name]
        for pin, net in sorted(cells[name]["pins"].items()):
            if net in CONSTANTS:
                held = pins_of.get(spare, {}).get(pin)
                tie = [inst for inst, _ in nets.get(held, []) if masters.get(inst, "").startswith(CONSTANTS[net])]
                if not tie:
                    fail("patch cell %s ties %s/%s to %s, but the spare's pin is on %s" % (name, spare, pin, net, held))
                continue
            connections.append((spare, pin, moved.get((spare, pin), net)))
    for net, pins in sorted(rewired.items()):
        for inst, pin in pins:
            connections.append((inst, pin, moved.get((inst, pin), net)))

    # Nets whose pins change: new nets, nets that gain loads, the ties that lose them and the rewired pins' old nets
    touched = set()
    for inst, pin, net in connections:
        touched.add(net)
        old = pins_of.get(inst, {}).get(pin)
        if old:
            touched.add(old)
    new_nets = sorted(net for net in touched if net not in nets)

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by flow/eco_assign.py from %s; do not edit\n" % args.patch)
        handle.write("set eco_new_nets {%s}\n" % " ".join("{%s}" % net for net in new_nets))
        handle.write("set eco_touched_nets {%s}\n" % " ".join("{%s}" % raw.get(net, net) for net in sorted(touched)))
        handle.write("set eco_connections {\n")
        for inst, pin, net in connections:
            handle.write("  {{%s} %s {%s}}\n" % (raw.get(inst, inst), pin, raw.get(net, net)))
        handle.write("}\n")

    # Spares used by this patch, used before it and free, by function and place; a flop is in use when its D
    # is off its tie cell
    counts = collections.Counter()
    free_before = {spare for names in free.values() for spare in names}
    rewired_instances = {inst for pins in rewired.values() for inst, _ in pins}
    for name, master in masters.items():
        match = SPARE.match(name)
        if match and master.startswith("SDFH"):
            data = pins_of.get(name, {}).get("D")
            tied = any(masters.get(inst, "").startswith("TIE") for inst, _ in nets.get(data, []))
            spares[name] = (match.group(1), master)
            if not tied:
                free_before.discard(name)
            else:
                free_before.add(name)
    for spare, (place, master) in spares.items():
        state = "used" if spare in used or spare in rewired_instances else ("free" if spare in free_before else "before")
        counts[(function_of(master), place, state)] += 1
    with open(args.report, "w") as handle:
        handle.write("# Spare cells of the layout by function and place: used by this patch, by earlier ones, or free\n")
        handle.write("%-8s %-8s %5s %6s %5s\n" % ("function", "place", "used", "before", "free"))
        for function, place in sorted({(key[0], key[1]) for key in counts}):
            handle.write("%-8s %-8s %5d %6d %5d\n" % (function, place, counts[(function, place, "used")],
                                                       counts[(function, place, "before")],
                                                       counts[(function, place, "free")]))
        handle.write("\n# Patch cell, spare, distance from its place in um\n")
        for name in order:
            handle.write("cell %s %s %s detour %.1f\n" % (name, placed[name], cells[name]["master"], detours[name]))
        for spare, output, branch, part in buffers:
            handle.write("buffer %s %s %d loads\n" % (spare, output, len(part)))
        for chain, net, branch, name, pin in drive_buffers:
            handle.write("driver buffer %s on %s for %s/%s\n" % (" ".join(chain), net, name, pin))
    log("%d patch cells, %d buffers on nets of many loads and %d beside long nets' drivers on spares, %d nets "
        "touched, %d new" % (len(order), len(buffers), sum(len(chain) for chain, *_ in drive_buffers), len(touched),
                             len(new_nets)))
    return 0


def strength(master):
    match = re.search(r"x(\d+)", master)
    return int(match.group(1)) if match else 0


def sizes_rank(master):
    match = re.search(r"x(\d+)", master)
    return int(match.group(1)) if match else 0


if __name__ == "__main__":
    sys.exit(main())
