#!/usr/bin/env python3
"""Layers on which two GDS files of one design differ"""

import argparse
import sys

import klayout.db as db

# Layer numbers of the kit's metal stack, M1 to M9 with their pins and labels, and the vias V1 to V9 between them
# (V0, the contact to the devices, is left out)
METAL_NUMBERS = {19, 20, 30, 40, 50, 60, 70, 80, 90, 21, 25, 35, 45, 55, 65, 75, 85, 95}


def log(message):
    print("mask_diff: " + message, flush=True)


def main():
    parser = argparse.ArgumentParser(description="List the layers on which two flattened layouts differ.")
    parser.add_argument("--first", required=True)
    parser.add_argument("--second", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--metal-only", action="store_true", help="fail unless only metal and via layers differ")
    args = parser.parse_args()

    layouts = []
    for path in (args.first, args.second):
        layout = db.Layout()
        layout.read(path)
        cell = layout.cell(args.top)
        if cell is None:
            log("FAILED: no cell %s in %s" % (args.top, path))
            return 1
        layouts.append((layout, cell))
    keys = set()
    for layout, _ in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    changed = []
    for key in sorted(keys):
        regions = []
        for layout, cell in layouts:
            index = layout.find_layer(key[0], key[1])
            regions.append(db.Region(cell.begin_shapes_rec(index)) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        area = difference.area() * layouts[0][0].dbu ** 2
        if not difference.is_empty():
            changed.append(key)
            log("%d/%d differs over %.3f um2%s" % (key[0], key[1], area, "" if key[0] in METAL_NUMBERS else ", not a metal or via layer"))
    log("%d of %d layers differ" % (len(changed), len(keys)))
    base = [key for key in changed if key[0] not in METAL_NUMBERS]
    if args.metal_only and base:
        log("FAILED: %d layers outside the metal stack differ" % len(base))
        return 1
    if args.metal_only:
        log("only metal and via layers differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
