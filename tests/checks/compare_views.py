#!/usr/bin/env python3
"""Hand-off views of two revisions against each other"""

import argparse
import os
import re
import sys

CORNERS = ("slow", "typical", "fast")


def log(text):
    print("compare_views: " + text, flush=True)


def lef_frame(path):
    """Size, pins with their layers and shapes, and obstructions of a LEF macro"""
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ValueError("%s: no SIZE" % path)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)", body)
        shapes = sorted(re.findall(r"LAYER\s+(\S+)\s*;\s*RECT\s+([^;]+);", body))
        pins[match.group(1)] = (direction.group(1) if direction else "", tuple(shapes))
    obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", text, re.M | re.S)
    if not pins:
        raise ValueError("%s: no PIN" % path)
    obstructions = " ".join(obstruction.group(1).split()) if obstruction else ""
    return (size.group(1), size.group(2)), pins, obstructions


def liberty_view(path):
    """Pins with their directions, and the clock pin's insertion delay, of a Liberty view"""
    with open(path) as handle:
        text = handle.read()
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text):
        pins[match.group(1)] = match.group(2)
    for match in re.finditer(r'\bbus\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{(.*?)\bdirection\s*:\s*(\w+)', text, re.S):
        pins[match.group(1) + "[]"] = match.group(3)
    if not pins:
        raise ValueError("%s: no pin" % path)
    insertion = {}
    start = text.find('pin("clk")')
    if start < 0:
        raise ValueError("%s: no clk pin" % path)
    stop = text.find('pin("', start + 1)
    section = text[start:stop if stop > 0 else len(text)]
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        found = re.search(r"timing_type\s*:\s*%s;\s*cell_rise\(\w+\)\s*\{\s*values\(\"([^\"]*)\"" % kind, section)
        if not found:
            raise ValueError("%s: no %s on clk" % (path, kind))
        insertion[kind] = float(found.group(1).split(",")[0])
    corner = re.search(r'default_operating_conditions\s*:\s*"?([^";]+)"?\s*;', text)
    process = re.search(r"nom_process\s*:\s*([^;]+);", text)
    voltage = re.search(r"nom_voltage\s*:\s*([^;]+);", text)
    temperature = re.search(r"nom_temperature\s*:\s*([^;]+);", text)
    written = ", ".join(value.group(1).strip() for value in (corner, voltage, temperature) if value)
    return pins, insertion, written


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off views of two revisions.")
    parser.add_argument("--first", required=True, help="folder of the first revision's views")
    parser.add_argument("--second", required=True, help="folder of the second revision's views")
    parser.add_argument("--level", default="lodos_tu")
    parser.add_argument("--derivative", action="store_true",
                        help="the second is a derivative on its own outline: its size, pin shapes and obstructions may differ, "
                             "each pin keeps its direction and layers")
    args = parser.parse_args()

    failures = 0
    try:
        first = lef_frame(os.path.join(args.first, args.level + ".lef"))
        second = lef_frame(os.path.join(args.second, args.level + ".lef"))
    except (OSError, ValueError) as error:
        log("FAIL %s" % error)
        log("verdict FAIL")
        return 1
    log("LEF size %s x %s um against %s x %s um" % (first[0] + second[0]))
    if first[0] != second[0] and not args.derivative:
        log("FAIL the sizes differ")
        failures += 1

    # A derivative's pins keep their direction and layers, at places of its own
    def kept(pin):
        return (pin[0], tuple(sorted({shape[0] for shape in pin[1]}))) if args.derivative else pin

    missing = sorted(set(first[1]) ^ set(second[1]))
    moved = sorted(name for name in set(first[1]) & set(second[1]) if kept(first[1][name]) != kept(second[1][name]))
    log("LEF %d and %d pins, %d in one only, %d with another direction, layer or shape" %
        (len(first[1]), len(second[1]), len(missing), len(moved)))
    for name in (missing + moved)[:10]:
        log("  differs: %s" % name)
    failures += bool(missing or moved)
    layers = sorted({shape[0] for _, shapes in first[1].values() for shape in shapes})
    log("LEF pin layers %s" % " ".join(layers))
    if args.derivative:
        log("LEF obstructions of the derivative's own outline, %d and %d characters" % (len(first[2]), len(second[2])))
    elif first[2] != second[2]:
        log("FAIL the obstructions differ")
        failures += 1
    else:
        log("LEF obstructions identical (%d characters)" % len(first[2]))

    for corner in CORNERS:
        name = "%s_%s.lib" % (args.level, corner)
        try:
            first_lib = liberty_view(os.path.join(args.first, name))
            second_lib = liberty_view(os.path.join(args.second, name))
        except (OSError, ValueError) as error:
            log("FAIL %s" % error)
            failures += 1
            continue
        same = first_lib[0] == second_lib[0]
        failures += not same
        log("%s: %d and %d pins, %s; clk insertion %.1f to %.1f ps against %.1f to %.1f ps; written at %s" %
            (name, len(first_lib[0]), len(second_lib[0]), "same" if same else "FAIL they differ",
             first_lib[1]["min_clock_tree_path"], first_lib[1]["max_clock_tree_path"],
             second_lib[1]["min_clock_tree_path"], second_lib[1]["max_clock_tree_path"],
             first_lib[2] or "no operating conditions"))
    log("verdict %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
