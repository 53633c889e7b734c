#!/usr/bin/env python3
"""Wires that an ECO changed"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def log(message):
    print("eco_wires: " + message, flush=True)


def routes(path):
    """Each signal net's wire length in um and its routing text"""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS")
    if start < 0 or end < 0:
        sys.exit("eco_wires: FAILED: no NETS section in %s" % path)
    nets = {}
    for statement in text[start:end].split(";")[1:]:
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        name = statement.split()[1]
        length = 0.0
        for segment in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", statement)[1:]:
            last = None
            for x, y in POINT.findall(segment):
                if last is None:
                    last = (float(x), float(y))
                    continue
                point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                length += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
        wiring = statement[statement.find("+ ROUTED"):] if "+ ROUTED" in statement else ""
        pins = statement[:statement.find("+ ")] if "+ " in statement else statement
        nets[name] = (length / units, wiring, " ".join(sorted(re.findall(r"\(\s*\S+\s+\S+\s*\)", pins))))
    return nets


def main():
    parser = argparse.ArgumentParser(description="Compare the signal wiring of a layout before and after an ECO.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()

    before = routes(args.before)
    after = routes(args.after)
    log("%d nets before, %d after" % (len(before), len(after)))
    new = sorted(set(after) - set(before))
    gone = sorted(set(before) - set(after))
    reconnected = [name for name in after if name in before and after[name][2] != before[name][2]]
    rerouted = [name for name in after if name in before and after[name][2] == before[name][2]
                and after[name][1] != before[name][1]]
    if gone:
        log("FAILED: %d nets are gone, such as %s" % (len(gone), ", ".join(gone[:3])))
        return 1
    added = sum(after[name][0] for name in new)
    changed_before = sum(before[name][0] for name in reconnected)
    changed_after = sum(after[name][0] for name in reconnected)
    moved_before = sum(before[name][0] for name in rerouted)
    moved_after = sum(after[name][0] for name in rerouted)
    total_before = sum(net[0] for net in before.values())
    total_after = sum(net[0] for net in after.values())
    log("new nets %d, %.1f um" % (len(new), added))
    log("reconnected nets %d, %.1f um before and %.1f um after" % (len(reconnected), changed_before, changed_after))
    log("nets rerouted with the same pins %d, %.1f um before and %.1f um after" % (len(rerouted), moved_before,
                                                                                  moved_after))
    log("signal wire %.1f um before and %.1f um after, %+.1f um" % (total_before, total_after,
                                                                    total_after - total_before))
    return 0


if __name__ == "__main__":
    sys.exit(main())
