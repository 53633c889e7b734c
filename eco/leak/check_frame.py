#!/usr/bin/env python3
"""Frame of the final revision against the base"""

import argparse
import os
import re
import sys

LEVELS = ("lodos_slice", "lodos_tu")
MACROS = ("fakeregfile_128x64", "lodos_slice")


def log(message):
    print("frame: " + message, flush=True)


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path, macros):
    with open(path) as handle:
        text = handle.read()
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    frame = {"outline": " ".join(die.group(1).split()) if die else None, "pins": {}, "macros": {}}

    # Pins: direction, every shape with its layer, and the place with its orientation
    for entry in re.split(r"^\s*- ", section(text, "PINS"), flags=re.M)[1:]:
        words = entry.replace(";", " ").split()
        shapes = []
        place = None
        direction = None
        for index, word in enumerate(words):
            if word == "DIRECTION":
                direction = words[index + 1]
            elif word == "LAYER":
                shapes.append(" ".join(words[index + 1:index + 10]))
            elif word in ("PLACED", "FIXED", "COVER"):
                place = " ".join(words[index:index + 5])
        frame["pins"][words[0]] = (direction, tuple(shapes), place)

    # Macros and hardened blocks, with their place and orientation
    for entry in section(text, "COMPONENTS").split(";"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-" and words[2] in macros:
            status = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
            frame["macros"][words[1]] = " ".join(words[2:3] + (words[status:status + 6] if status else []))

    # Power grid: every special wire, in file order
    frame["grid"] = [" ".join(line.split()) for line in section(text, "SPECIALNETS").splitlines() if line.strip()]
    return frame


def damage(frame, kind):
    """Spoils the final revision's frame in memory, for the check's own test."""
    signals = sorted(name for name, pin in frame["pins"].items() if pin[0] in ("INPUT", "OUTPUT"))
    name = signals[len(signals) // 2]
    direction, shapes, place = frame["pins"][name]
    if kind == "pin":
        words = place.split()
        words[3] = str(int(words[3]) + 48)
        frame["pins"][name] = (direction, shapes, " ".join(words))
    elif kind == "layer":
        frame["pins"][name] = (direction, tuple(re.sub(r"^M\d", "M3", shape) for shape in shapes), place)
    elif kind == "outline":
        words = frame["outline"].split()
        words[-2] = str(int(words[-2]) + 216)
        frame["outline"] = " ".join(words)
    elif kind == "macro":
        macro = sorted(frame["macros"])[0]
        words = frame["macros"][macro].split()
        words[3] = str(int(words[3]) + 270)
        frame["macros"][macro] = " ".join(words)
        name = macro
    log("damage: %s of the final revision changed at %s" % (kind, name if kind != "outline" else "DIEAREA"))


def compare_items(label, base, final):
    """Counts the differences between two dictionaries and prints the first few."""
    names = sorted(set(base) | set(final))
    differ = [name for name in names if base.get(name) != final.get(name)]
    for name in differ[:5]:
        log("  %s %s: base %s, final %s" % (label, name, base.get(name, "missing"), final.get(name, "missing")))
    return len(differ)


def compare_files(label, base_path, final_path):
    for path in (base_path, final_path):
        if not os.path.isfile(path):
            log("  %s missing" % path)
            return 1
    with open(base_path) as base, open(final_path) as final:
        return 0 if base.read() == final.read() else 1


def main():
    parser = argparse.ArgumentParser(description="Compare the final revision's outline, pins, macros and grid with the base's.")
    parser.add_argument("--base", required=True, help="base revision's build folder")
    parser.add_argument("--final", required=True, help="final revision's build folder")
    parser.add_argument("--levels", nargs="+", default=LEVELS)
    parser.add_argument("--macros", nargs="+", default=MACROS, help="masters whose places are frozen")
    parser.add_argument("--damage", choices=("pin", "layer", "outline", "macro"),
                        help="spoil the final revision's frame, which must fail")
    args = parser.parse_args()

    failures = 0
    for level in args.levels:
        base_def = os.path.join(args.base, level, "final.def")
        final_def = os.path.join(args.final, level, "final.def")
        missing = [path for path in (base_def, final_def) if not os.path.isfile(path)]
        if missing:
            log("%s FAIL: no %s" % (level, " ".join(missing)))
            failures += 1
            continue

        # Read both layouts
        log("%s: reading %s and %s" % (level, base_def, final_def))
        base = read_def(base_def, args.macros)
        final = read_def(final_def, args.macros)
        if args.damage and level == args.levels[0]:
            damage(final, args.damage)

        # Compare the planned outline and pin files, then the layouts
        results = []
        for name in ("outline.tcl", "pins.tcl"):
            results.append(("file " + name, compare_files(name, os.path.join(args.base, level, name),
                                                            os.path.join(args.final, level, name)), 1))
        results.append(("DIEAREA", 0 if base["outline"] == final["outline"] else 1, 1))
        if results[-1][1]:
            log("  DIEAREA: base %s, final %s" % (base["outline"], final["outline"]))
        results.append(("pins", compare_items("pin", base["pins"], final["pins"]), len(base["pins"])))
        results.append(("macros", compare_items("macro", base["macros"], final["macros"]), len(base["macros"])))
        grid_differ = 0 if base["grid"] == final["grid"] else 1
        results.append(("power grid", grid_differ, 1))
        if not base["pins"] or not base["macros"]:
            log("  %s: the base has no pins or no macros" % level)
            failures += 1

        for name, differ, total in results:
            if differ:
                failures += 1
                log("%s %s DIFFER (%d of %d)" % (level, name, differ, total))
            else:
                log("%s %s identical%s" % (level, name, " (%d)" % total if total > 1 else ""))

    if failures:
        log("FAIL: %d differences between the revisions' frames" % failures)
        return 1
    log("PASS: outline, pins, macros and grid of %s are identical in both revisions" % ", ".join(args.levels))
    return 0


if __name__ == "__main__":
    sys.exit(main())
