#!/usr/bin/env python3
"""Flat timing of the top with its slices"""

import argparse
import hashlib
import math
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
LEVELS = ("lodos_tu", "lodos_slice")
CORNERS = ("slow", "fast")
SPEF_TAGS = {"slow": "SS", "fast": "FF"}
SKEW_LIMIT_PS = 30.0

# Late delays of the damaged slack check are this many times longer, so that setup fails
DAMAGE_DERATE = 3.0

# Damage of the scan input check: the case analysis on scan_en taken off, or a D pin fed from a scan input
SCAN_DAMAGES = ("case", "netlist")
SCAN_DAMAGE_PORT = "scan_in[0]"

# Slice input pins are measured at the fast corner, the scan inputs in mode shift and the rest in mode func
INPUT_CORNER = "fast"
SHIFT_INPUTS = ("scan_in",)
SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
CLOSEST_SHOWN = 10

# Damage of the input minimums: the passing pin with the least margin gets a minimum this far above its arrival
INPUT_DAMAGE_PS = 5


def log(text):
    print("flat_timing: " + text, flush=True)


def stop(text):
    log("FAIL " + text)
    log("verdict FAIL")
    sys.exit(1)


def run(command, environment, log_path, timeout):
    """Run the router's timer and return its lines"""
    env = dict(os.environ)
    env.update(environment)
    try:
        with open(log_path, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env, cwd=ROOT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        stop("%s ran past %d s" % (os.path.basename(log_path), timeout))
    except OSError as error:
        stop("the timer can't be started: %s" % error)
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    if result.returncode != 0:
        stop("%s exited %d:\n%s" % (os.path.basename(log_path), result.returncode, "\n".join(lines[-12:])))
    return lines


def def_content(path):
    """A DEF's lines, with each group's members as a set

    The sign-off writes its DEF again from the database, which lists a group's members in another order."""
    lines = []
    groups = []
    in_groups = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("GROUPS"):
                in_groups = True
            elif line.startswith("END GROUPS"):
                in_groups = False
                lines.append(sorted(" ".join(sorted(group.split())) for group in " ".join(groups).split(" ; ")))
            if in_groups:
                groups.extend(line.split())
            else:
                lines.append(line)
    return lines


def same_layout(first, second):
    """True when two DEFs hold the same layout"""
    if os.path.getsize(first) != os.path.getsize(second):
        return False
    return def_content(first) == def_content(second)


def extracted(args, level):
    """The sign-off's netlist and SPEF of a level, or the reason they can't be used"""
    suffix = args.slice_suffix if level == "lodos_slice" and args.slice_suffix is not None else args.suffix
    folder = os.path.join(args.signoff_dir, level + suffix)
    final = os.path.join(folder, "layout", "final.v")
    spefs = {corner: os.path.join(folder, "parasitics", tag + ".spef") for corner, tag in SPEF_TAGS.items()}
    missing = [path for path in [final] + list(spefs.values()) if not os.path.isfile(path)]
    if missing:
        return None, "no %s yet" % ", ".join(os.path.relpath(path, ROOT) for path in missing)

    # Take the sign-off's files only when it ran on this build's layout
    layout = os.path.join(args.build, level, "final.def")
    exported = os.path.join(folder, "layout", "final.def")
    if not os.path.isfile(layout):
        return None, "no routed layout %s" % layout
    if not os.path.isfile(exported) or not same_layout(layout, exported):
        return None, "%s was signed off on another layout than %s" % (folder, layout)
    return {"netlist": final, "spef": spefs, "source": "extracted from %s" % os.path.relpath(folder, ROOT)}, None


def parasitics(args, pnr, out, estimate):
    """Netlists and SPEF of both levels: the sign-off's extraction, or an estimate from placement when asked"""
    chosen = {}
    for level in LEVELS:
        if not estimate:
            chosen[level], reason = extracted(args, level)
            if reason:
                stop("%s%s: %s, so the flat timing can't run" % (level, args.suffix, reason))
            continue
        database = os.path.join(args.build, level, "9_detail_place.odb")
        if not os.path.isfile(database):
            stop("%s has no placed database %s" % (level, database))
        prefix = os.path.join(out, level)
        log("%s: estimating parasitics from %s" % (level, database))
        run(pnr + [os.path.join(HERE, "estimate_spef.tcl")],
            {"FLAT_DATABASE": database, "FLAT_OUT_PREFIX": prefix, "PLATFORM_DIR": args.platform},
            prefix + "_estimate.log", args.timeout)
        chosen[level] = {"netlist": prefix + ".v", "spef": {corner: "%s_%s.spef" % (prefix, corner) for corner in CORNERS},
                         "source": "estimated"}
    for level in LEVELS:
        log("%s: %s parasitics, netlist %s" % (level, chosen[level]["source"], chosen[level]["netlist"]))
    return chosen


def constraints(args, mode, out):
    sdc = os.path.join(ROOT, args.constraints, "lodos_tu_%s.sdc" % mode)
    if not os.path.isfile(sdc):
        stop("no constraints %s" % sdc)
    if not args.damage or args.check in ("clocks", "inputs") or args.damage == "netlist":
        return sdc
    damaged = os.path.join(out, "damaged_%s.sdc" % mode)
    if args.check == "scan_inputs":
        with open(damaged, "w") as handle:
            handle.write("source %s\nunset_case_analysis [get_ports scan_en]\n" % sdc)
        log("damage: %s without its case analysis on scan_en" % os.path.relpath(sdc, ROOT))
        return damaged
    with open(damaged, "w") as handle:
        handle.write("source %s\nset_timing_derate -late -cell_delay %.1f\n" % (sdc, DAMAGE_DERATE))
    log("damage: %s with every late cell delay times %.1f" % (os.path.basename(sdc), DAMAGE_DERATE))
    return damaged


def session(args, pnr, chosen, check, mode, corners, tree, out):
    environment = {
        "PLATFORM_DIR": args.platform,
        "FLAT_MODE": mode,
        "FLAT_CHECK": check,
        "FLAT_CORNERS": " ".join(corners),
        "FLAT_REPORTS": out,
        "FLAT_SDC": constraints(args, mode, out),
        "FLAT_CLOCK_TREE": "1" if tree else "0",
        "FLAT_TAPS": args.taps or "",
        "FLAT_TOP_NETLIST": chosen["lodos_tu"]["netlist"],
        "FLAT_SLICE_NETLIST": chosen["lodos_slice"]["netlist"],
    }
    for corner in CORNERS:
        environment["FLAT_TOP_SPEF_" + corner] = chosen["lodos_tu"]["spef"][corner]
        environment["FLAT_SLICE_SPEF_" + corner] = chosen["lodos_slice"]["spef"][corner]
    log("%s, mode %s, corners %s" % (check, mode, " ".join(corners)))
    name = "%s_%s_%s.log" % (check, mode, "_".join(corners))
    return [line for line in run(pnr + [os.path.join(HERE, "flat_timing.tcl")], environment,
                                 os.path.join(out, name), args.timeout) if line.startswith("flat: ")]


def check_slack(args, pnr, chosen, tree, out):
    failures = 0
    results = 0
    annotated = 0
    crossings = []
    branches = []
    taps = []
    log("%-6s %-5s %-6s %10s %12s" % ("mode", "corner", "check", "worst ps", "total ps"))
    for mode in args.modes:
        for line in session(args, pnr, chosen, "slack", mode, CORNERS, tree, out):
            annotation = re.fullmatch(r"flat: unannotated (\S+) (\d+) loaded (\d+) ?(.*)", line)
            if annotation:
                loaded = int(annotation.group(3))
                log("%s %s: %s drivers without parasitics, %d of them with loads %s" %
                    ("ok  " if not loaded else "FAIL", annotation.group(1), annotation.group(2), loaded,
                     annotation.group(4)))
                failures += loaded > 0
                annotated += 1
                continue
            tap = re.fullmatch(r"flat: tap (\S+) (\S+) (\S+) (\S+) (none|worst_ps (\S+) top_ps (\S+) to (\S+))", line)
            if tap:
                taps.append(tap.groups())
                continue
            branch = re.fullmatch(r"flat: branch (\S+) (\S+) (\S+) worst_ps (\S+) to (\S+)", line)
            if branch:
                branches.append(branch.groups())
                continue
            crossing = re.fullmatch(r"flat: crossing (\S+) (\S+) (\S+) worst_ps (\S+) from (\S+) to (\S+)", line)
            if crossing:
                crossings.append(crossing.groups())
                continue
            match = re.fullmatch(r"flat: result (\S+) (\S+) (\S+) worst_ps (\S+) tns_ps (\S+)", line)
            if not match:
                continue
            results += 1
            worst = float(match.group(4))
            total = float(match.group(5))
            verdict = "ok  " if worst >= 0 else "FAIL"
            failures += worst < 0
            log("%-6s %-5s %-6s %10.1f %12.1f  %s" % (match.group(1), match.group(2), match.group(3), worst, total,
                                                    verdict))
    if results != 4 * len(args.modes) or annotated != len(args.modes):
        stop("%d of %d results and %d of %d annotation counts read" %
             (results, 4 * len(args.modes), annotated, len(args.modes)))
    # Show the worst path across the slice pins in each case, which the slack above already includes
    for mode, corner, name, worst, start, end in crossings:
        log("note %-5s %-4s %-5s across the slice pins %8.1f ps, %s to %s" % (mode, corner, name, float(worst), start, end))
    # Setup slack of each branch of the quantizer's error register, one branch a slice
    for mode, corner, slice_name, worst, end in branches:
        log("note %-5s %-4s setup from u_quantizer.err_data through %s/err_data %8.1f ps, to %s" %
            (mode, corner, slice_name, float(worst), end))
    # Each tap pin that the readback passes: positive slack, and the setup delay from the pin within the top's share
    if args.taps:
        expected = len(args.modes) * 4
        pins = sorted({tap[3] for tap in taps})
        if not pins or len(taps) != expected * len(pins):
            stop("%d tap results read for %d pins, %d expected a pin" % (len(taps), len(pins), expected))
        for mode, corner, name, pin, _, worst, top_part, end in taps:
            if worst is None:
                log("FAIL %-5s %-4s %-5s %s: no path" % (mode, corner, name, pin))
                failures += 1
                continue
            within = float(worst) >= 0 and (name != "setup" or float(top_part) <= args.tap_share_ps)
            failures += not within
            log("%s %-5s %-4s %-5s %s %8.1f ps, %6.1f ps from the slice's output to %s" %
                ("ok  " if within else "FAIL", mode, corner, name, pin, float(worst), float(top_part), end))
    log("paths in %s/<mode>_<corner>_<check>.rpt" % out)
    if args.input_min:
        failures += check_input_minimums(args, measure_inputs(args, pnr, chosen, tree, out), out)
    else:
        log("note: no input minimums named, so the slices' minimum input delays are not compared")
    return failures


def check_clocks(args, pnr, chosen, tree, out):
    if not tree:
        stop("no clock tree in these netlists, so clock arrival can't be measured")
    failures = 0
    for mode in args.modes:
        for corner in CORNERS:
            registers = []
            levels = {}
            for line in session(args, pnr, chosen, "clocks", mode, [corner], tree, out):
                fields = line.split()
                if fields[1] == "port_register":
                    registers.append((fields[5], fields[4], float(fields[6])))
                elif fields[1] == "level_arrival":
                    levels[fields[4]] = (int(fields[5]), float(fields[6]))
            if "top" not in levels or len(levels) != 5 or not registers:
                stop("mode %s, corner %s: no arrivals read" % (mode, corner))
            count = sum(number for number, _ in levels.values())
            mean = sum(number * time for number, time in levels.values()) / count
            log("mode %s, corner %s: mean arrival %.1f ps over %d registers" % (mode, corner, mean, count))

            # Port registers against the mean
            worst = max(registers, key=lambda item: abs(item[2] - mean))
            outside = [item for item in registers if abs(item[2] - mean) > SKEW_LIMIT_PS]
            verdict = "FAIL" if outside else "ok  "
            log("%s %d port registers, worst %s (%s) at %+.1f ps" %
                (verdict, len(registers), worst[0], worst[1], worst[2] - mean))
            for name, kind, time in sorted(outside, key=lambda item: -abs(item[2] - mean))[:10]:
                log("     %s (%s) at %+.1f ps" % (name, kind, time - mean))
            failures += bool(outside)

            # Show the port registers against the top's own registers too, as the top's own timing sees them
            top_worst = max(registers, key=lambda item: abs(item[2] - levels["top"][1]))
            log("note port registers against the top's own mean arrival %.1f ps: worst %s at %+.1f ps" %
                (levels["top"][1], top_worst[0], top_worst[2] - levels["top"][1]))

            # Show each slice's mean arrival against the top's registers
            # No limit is set on it, because the flat slack check times every crossing that it affects.
            top_mean = levels["top"][1]
            for level in sorted(name for name in levels if name != "top"):
                log("note %s registers at %+.1f ps from the top's (%d registers)" %
                    (level, levels[level][1] - top_mean, levels[level][0]))
    return failures


def pin_order(pin):
    """Sort key of a port name, bus bits in number order"""
    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, -1)


def measure_inputs(args, pnr, chosen, tree, out):
    """Earliest data arrival at each slice input pin, from its own slice's mean clock arrival

    Returns rows of pin, slice, mode, arrival, slice clock, earliest arrival and driver, in ps."""
    if not tree:
        stop("no clock tree in these netlists, so the slices' clock arrival can't be measured")
    rows = []
    for mode in ("func", "shift"):
        clocks = {}
        inputs = []
        done = False
        for line in session(args, pnr, chosen, "inputs", mode, [INPUT_CORNER], tree, out):
            fields = line.split()
            kind = fields[1] if len(fields) > 1 else ""
            if kind == "level_arrival" and len(fields) == 7:
                clocks[fields[4]] = float(fields[6])
            elif kind == "input" and len(fields) == 9:
                inputs.append(fields[4:])
            elif kind == "inputs_done" and len(fields) == 2:
                done = True
            elif kind in ("level_arrival", "input", "inputs_done"):
                stop("unread line from the timer: %s" % line)
        if not done:
            stop("mode %s: the timer did not list the slice input pins to the end" % mode)
        missing = [name for name in SLICES if name not in clocks]
        if missing:
            stop("mode %s: no clock arrival read for %s" % (mode, " ".join(missing)))
        for name in SLICES:
            log("mode %s, corner %s: %s registers' mean clock arrival %.1f ps" % (mode, INPUT_CORNER, name, clocks[name]))

        # Keep the pins of this mode, and set aside scan_en where case analysis holds it
        for name, rise, fall, value, drivers in inputs:
            slice_name, pin = name.split("/", 1)
            bus = pin_order(pin)[0]
            if slice_name not in SLICES:
                stop("input pin %s is on no known slice" % name)
            if bus != "scan_en" and (bus in SHIFT_INPUTS) != (mode == "shift"):
                continue
            arrival = min(float(rise), float(fall))
            if bus == "scan_en" and value in ("0", "1"):
                log("note mode %s: %s is held at %s by case analysis, so it is not timed" % (mode, name, value))
                continue
            if arrival != arrival or abs(arrival) == float("inf"):
                arrival = None
            earliest = None if arrival is None else arrival - clocks[slice_name]
            rows.append((pin, slice_name, mode, arrival, clocks[slice_name], earliest, drivers))
    if not rows:
        stop("no slice input pin listed")

    # Write the table of this build
    table = args.table or os.path.join(out, "input_arrivals.tsv")
    rows.sort(key=lambda row: (pin_order(row[0]), row[1]))
    with open(table, "w") as handle:
        handle.write("# Earliest data arrival at each slice input pin, %s corner, from the slice's mean clock arrival\n"
                     % INPUT_CORNER)
        handle.write("# revision %s\n" % (args.revision or "unnamed"))
        handle.write("# layout %s, sign-off suffix '%s', constraints %s\n" % (args.build, args.suffix, args.constraints))
        handle.write("# final.def sha256 %s\n" % ", ".join(
            "%s %s" % (level, sha256(os.path.join(args.build, level, "final.def"))[:12]) for level in LEVELS))
        handle.write("pin\tslice\tmode\tarrival_ps\tslice_clock_ps\tearliest_ps\tdriver\n")
        for pin, slice_name, mode, arrival, clock, earliest, drivers in rows:
            handle.write("%s\t%s\t%s\t%s\t%.2f\t%s\t%s\n" % (pin, slice_name, mode,
                         "none" if arrival is None else "%.2f" % arrival, clock,
                         "none" if earliest is None else "%.2f" % earliest, drivers))
    log("table of %d slice input pins in %s" % (len(rows), table))

    # Every pin must have an arrival, and every pin must be on all four slices
    unreached = [row for row in rows if row[5] is None]
    for pin, slice_name, mode, _, _, _, drivers in unreached:
        log("FAIL %s/%s (mode %s, driven by %s): no arrival, so its minimum can't be measured" %
            (slice_name, pin, mode, drivers))
    if unreached:
        stop("%d slice input pins without an arrival" % len(unreached))
    counts = {}
    for row in rows:
        counts.setdefault(row[0], set()).add(row[1])
    uneven = sorted(pin for pin, slices in counts.items() if len(slices) != len(SLICES))
    if uneven:
        stop("pins not measured on every slice: %s" % " ".join(uneven[:10]))
    return rows


def read_input_minimums(path):
    """The minimum input delay in ps of each pin that an SDC fragment names"""
    line_form = re.compile(r"set_input_delay \{\*\}\$outside -min (-?\d+) \[get_ports \{(\w+(?:\[\d+\])?)\}\]")
    if not os.path.isfile(path):
        stop("no input minimums %s" % path)
    minimums = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = line_form.fullmatch(text)
            if not match:
                stop("%s line %d is not an input minimum of one pin: %s" % (path, number, text))
            if match.group(2) in minimums:
                stop("%s line %d sets %s a second time" % (path, number, match.group(2)))
            minimums[match.group(2)] = int(match.group(1))
    if not minimums:
        stop("%s sets no input minimum" % path)
    return minimums


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_input_minimums(args, rows, out):
    """Each slice input pin's earliest arrival against the slice's minimum input delay"""
    path = os.path.join(ROOT, args.input_min)
    name = os.path.relpath(path, ROOT)
    minimums = read_input_minimums(path)

    # Find the fragment among the inputs of the slice's last layout stage
    stage = os.path.join(args.build, "lodos_slice", "final.sha")
    if not os.path.isfile(stage):
        stop("no %s, so the fragment that the slice was built with is unknown" % stage)
    built = {}
    with open(stage) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2:
                built[fields[1]] = fields[0]
    if name not in built:
        log("note: %s is not among the slice's inputs in %s, so the slice predates it and took 0 ps on every "
            "input, which the fragment's minimums are at least" % (name, stage))
    elif built[name] != sha256(path):
        stop("the slice in %s was built with another %s; build it again or compare with the one it used" %
             (os.path.dirname(stage), name))
    else:
        log("%s is the fragment that the slice in %s was built with" % (name, os.path.dirname(stage)))

    # Raise the closest passing pin above its arrival in a copy, to show the comparison failing
    damaged_pin = None
    if args.damage and args.check == "inputs":
        passing = [row for row in rows if row[0] in minimums and row[5] >= minimums[row[0]]]
        if not passing:
            stop("no pin arrives at or above its minimum, so none can be damaged")
        pin, slice_name, _, _, _, earliest, _ = min(passing, key=lambda row: row[5] - minimums[row[0]])
        raised = math.ceil(earliest) + INPUT_DAMAGE_PS
        damaged = os.path.join(out, "damaged_" + os.path.basename(path))
        with open(path) as source, open(damaged, "w") as handle:
            for line in source:
                if re.search(r"\[get_ports \{%s\}\]" % re.escape(pin), line) and not line.startswith("#"):
                    line = re.sub(r"-min -?\d+", "-min %d" % raised, line)
                handle.write(line)
        log("damage: %s's minimum raised from %d ps to %d ps in a copy of %s, above its %.1f ps arrival in %s" %
            (pin, minimums[pin], raised, name, earliest, slice_name))
        minimums = read_input_minimums(damaged)
        damaged_pin = pin

    # Every timed pin needs a minimum, and every minimum a timed pin
    failures = 0
    measured = {row[0] for row in rows}
    for pin in sorted(set(minimums) - measured, key=pin_order):
        log("FAIL %s in %s is no timed slice input pin" % (pin, name))
        failures += 1
    for pin in sorted(measured - set(minimums), key=pin_order):
        log("FAIL %s has no minimum in %s" % (pin, name))
        failures += 1

    # List the closest pins, and every pin that arrives before its minimum
    compared = sorted(((row[5] - minimums[row[0]],) + row for row in rows if row[0] in minimums),
                      key=lambda item: (item[0], pin_order(item[1]), item[2]))
    below = [item for item in compared if item[0] < 0]
    log("slice input pins against %s, earliest arrival and minimum from the slice's mean clock arrival:" % name)
    log("     %-20s %-9s %-6s %12s %11s %10s" % ("pin", "slice", "mode", "earliest ps", "minimum ps", "margin ps"))
    for margin, pin, slice_name, mode, _, _, earliest, _ in compared[:max(CLOSEST_SHOWN, len(below))]:
        log("%s %-20s %-9s %-6s %12.1f %11d %10.1f%s" % ("FAIL" if margin < 0 else "ok  ", pin, slice_name, mode,
                                                         earliest, minimums[pin], margin,
                                                         "  damaged" if pin == damaged_pin else ""))
    log("%d of %d pin arrivals below their minimum, least margin %.1f ps (%s in %s)" %
        (len(below), len(compared), compared[0][0], compared[0][1], compared[0][2]))
    return failures + len(below)


def check_inputs(args, pnr, chosen, tree, out):
    rows = measure_inputs(args, pnr, chosen, tree, out)
    if not args.input_min:
        log("no input minimums named, so the table is only written")
        return 0
    return check_input_minimums(args, rows, out)


def damage_netlist(chosen, out):
    """A copy of the slice netlist in which the first scan flop's D pin is fed from a scan input"""
    source = chosen["lodos_slice"]["netlist"]
    with open(source) as handle:
        text = handle.read()
    flop = re.search(r"\n\s*(SDFH\w+)\s+(\\\S+ |\S+)\s*\(([^;]*);", text)
    pin = re.search(r"\.D\(\s*[^)]*\)", flop.group(3)) if flop else None
    if not pin:
        stop("no scan flop with a D pin in %s, so the damage can't be applied" % source)
    statement = flop.group(3)[:pin.start()] + ".D(%s)" % SCAN_DAMAGE_PORT + flop.group(3)[pin.end():]
    damaged = os.path.join(out, "damaged_lodos_slice.v")
    with open(damaged, "w") as handle:
        handle.write(text[:flop.start(3)] + statement + text[flop.end(3):])
    log("damage: D of %s (%s) fed from %s in a copy of %s" %
        (flop.group(2).strip(), flop.group(1), SCAN_DAMAGE_PORT, source))
    chosen["lodos_slice"] = dict(chosen["lodos_slice"], netlist=damaged)


def check_scan_inputs(args, pnr, chosen, out):
    """Every endpoint that a slice's scan_in pin reaches must be the SI pin of a scan flop whose SE is 0 from scan_en"""
    if args.damage == "netlist":
        damage_netlist(chosen, out)
    declared = None
    reached = {}
    done = False
    for line in session(args, pnr, chosen, "scan_inputs", "func", ["slow"], False, out):
        fields = line.split()
        kind = fields[1] if len(fields) > 1 else ""
        if kind == "scan_pins" and len(fields) == 3 and fields[2].isdigit():
            declared = int(fields[2])
        elif kind == "scan_pin" and len(fields) == 5 and fields[3] == "endpoints" and fields[4].isdigit():
            reached[fields[2]] = {"count": int(fields[4]), "endpoints": []}
        elif kind == "scan_endpoint" and len(fields) == 8 and fields[2] in reached:
            reached[fields[2]]["endpoints"].append(fields[3:])
        elif kind == "scan_done" and len(fields) == 2:
            done = True
        elif kind in ("scan_pins", "scan_pin", "scan_endpoint", "scan_done"):
            stop("unread line from the timer: %s" % line)
    if not done or declared is None:
        stop("the walk from the scan inputs did not finish")
    if declared == 0:
        stop("no slice scan_in pin found in the linked design")
    if len(reached) != declared:
        stop("%d scan_in pins declared, %d walked" % (declared, len(reached)))

    failures = 0
    log("mode func, constraints %s" % os.path.relpath(os.path.join(ROOT, args.constraints, "lodos_tu_func.sdc"), ROOT))
    for pin in sorted(reached):
        endpoints = reached[pin]["endpoints"]
        if len(endpoints) != reached[pin]["count"]:
            stop("%s: %d endpoints declared, %d read" % (pin, reached[pin]["count"], len(endpoints)))
        if not endpoints:
            log("FAIL %s reaches no endpoint, so the walk found nothing to check" % pin)
            failures += 1
            continue
        for endpoint, name, cell, value, sources in endpoints:
            drivers = sources.split(",")
            if cell == "port":
                problem = "an output port"
            elif name != "SI" or not cell.startswith("SDFH"):
                problem = "pin %s of %s, not a scan flop's SI" % (name, cell)
            elif value != "0":
                problem = "an SI pin whose SE is at %s, not 0" % value
            elif "scan_en" not in drivers:
                problem = "an SI pin whose SE is 0 from %s, not from scan_en" % sources
            else:
                log("ok   %s to %s (%s), SE at 0 from scan_en" % (pin, endpoint, cell))
                continue
            log("FAIL %s to %s: %s" % (pin, endpoint, problem))
            failures += 1
    log("%d slice scan_in pins walked, %d endpoints reached" %
        (len(reached), sum(len(item["endpoints"]) for item in reached.values())))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Time the top and its four slices flat.")
    parser.add_argument("--check", choices=("slack", "clocks", "scan_inputs", "inputs"), default="slack")
    parser.add_argument("--pnr", required=True, help="command of the router's timer")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"), help="folder of each level's layout")
    parser.add_argument("--signoff-dir", default=os.path.join(ROOT, "build", "signoff"),
                        help="folder of the sign-off runs, whose final netlists and SPEF are timed")
    parser.add_argument("--suffix", default="", help="suffix of the revision's sign-off folders (e.g. _leak)")
    parser.add_argument("--slice-suffix", help="suffix of the slice's sign-off folder, where it differs from the top's")
    parser.add_argument("--taps", help="slice pins whose paths are listed one by one, such as the readback's tap pins")
    parser.add_argument("--tap-share-ps", type=float, default=600.0, help="the top's share of a tap crossing")
    parser.add_argument("--revision", help="name of the revision, as printed")
    parser.add_argument("--constraints", default="constraints",
                        help="folder of the top's constraints of each mode (e.g. constraints/grade_1100)")
    parser.add_argument("--estimate", action="store_true",
                        help="estimate parasitics from the placed databases rather than take the sign-off's")
    parser.add_argument("--input-min", help="SDC fragment of the slices' minimum input delays, compared with the "
                                            "top's earliest arrival at each slice pin (slack and inputs)")
    parser.add_argument("--table", help="inputs: table of the earliest arrival at each slice pin")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--damage", nargs="?", const="default", choices=("default",) + SCAN_DAMAGES,
                        help="slack: multiply every late cell delay; clocks: take the placed netlists as if a tree "
                             "were built; scan_inputs: take off the case analysis on scan_en (case, the default) "
                             "or feed a D pin from a slice's scan input (netlist); inputs: raise the closest pin's "
                             "minimum above its arrival")
    args = parser.parse_args()
    if args.check == "scan_inputs" and args.damage == "default":
        args.damage = "case"
    elif args.check != "scan_inputs" and args.damage in SCAN_DAMAGES:
        parser.error("--damage %s is a damage of the scan input check" % args.damage)
    if args.check == "inputs" and args.damage and not args.input_min:
        parser.error("--damage of the inputs check needs --input-min")

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    if args.input_min:
        read_input_minimums(os.path.join(ROOT, args.input_min))
    pnr = shlex.split(args.pnr) + ["-exit"]
    revision = args.revision or ("final" if args.suffix else "base")
    log("revision %s, layout under %s, sign-off suffix '%s', constraints %s" %
        (revision, args.build, args.suffix, args.constraints))

    # The damaged clock check propagates the clock through the placed netlists' unbuffered clock net
    damage_clocks = args.damage and args.check == "clocks"
    estimate = args.estimate or damage_clocks
    chosen = parasitics(args, pnr, out, estimate)
    tree = not estimate
    if damage_clocks:
        log("damage: clocks propagated through the placed netlists, which have no tree")
        tree = True
    elif estimate and args.check != "scan_inputs":
        log("note: placed netlists with estimated parasitics and ideal clocks, so these figures are estimates")

    if args.check == "slack":
        failures = check_slack(args, pnr, chosen, tree, out)
    elif args.check == "clocks":
        failures = check_clocks(args, pnr, chosen, tree, out)
    elif args.check == "inputs":
        failures = check_inputs(args, pnr, chosen, tree, out)
    else:
        failures = check_scan_inputs(args, pnr, chosen, out)
    if failures:
        log("%d misses" % failures)
        log("verdict FAIL")
        return 1
    log("verdict PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
