#!/usr/bin/env python3
"""Censuses of several levels side by side"""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_census import PLACED

SPARES = ["spare cells", "spare tie cells"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("censuses", nargs="+", help="census files written by cell_census.py --json")
    parser.add_argument("--labels", nargs="+", required=True, help="column heading of each census")
    parser.add_argument("--name", default="", help="title of the table")
    args = parser.parse_args()
    if len(args.labels) != len(args.censuses):
        sys.exit("census_columns: FAIL %d labels for %d censuses" % (len(args.labels), len(args.censuses)))

    columns = []
    for path in args.censuses:
        if not os.path.isfile(path):
            sys.exit("census_columns: FAIL %s is missing" % path)
        with open(path) as handle:
            census = json.load(handle)
        columns.append((census["cells"], census["area_um2"]))

    # Cells and area of each class, then the sums with and without spares
    width = max([8] + [len(label) for label in args.labels])
    rule = "=" * 22 + ("  " + "=" * width + "  =========") * len(columns)
    lines = [rule, "%-22s" % "Class" + "".join("  %-*s  %9s" % (width, label, "area") for label in args.labels),
             "%-22s" % "" + "  %-*s  %9s" % (width, "cells", "um2") * len(columns), rule]

    def cell(counts, areas, kinds):
        count = sum(counts.get(kind, 0) for kind in kinds)
        area = sum(areas.get(kind, 0.0) for kind in kinds)
        return "  %*s  %9s" % (width, "{:,}".format(count), "{:,.1f}".format(area))

    for kind in PLACED:
        lines.append("%-22s" % kind + "".join(cell(counts, areas, [kind]) for counts, areas in columns))
    lines.append("%-22s" % "placed cells" + "".join(cell(counts, areas, PLACED) for counts, areas in columns))
    lines.append("%-22s" % "spares" + "".join(cell(counts, areas, SPARES) for counts, areas in columns))
    lines.append("%-22s" % "placed with spares" + "".join(cell(counts, areas, PLACED + SPARES)
                                                         for counts, areas in columns))
    lines.append(rule)
    if args.name:
        lines = [".. table:: " + args.name, ""] + [("   " + line).rstrip() for line in lines]
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
