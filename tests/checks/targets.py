#!/usr/bin/env python3
"""Layout targets that the sign-off does not measure"""

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from check_floorplan import box_of, clip, grow  # noqa: E402
from layout_files import Def, read_lef_sizes, read_settings, union_area  # noqa: E402

SLVT_LIMIT = 0.35
UTILIZATION_TARGET = 0.53
COMPACT_UTILIZATION_TARGET = 0.65
UTILIZATION_TOLERANCE = 0.01
SPARE_PREFIX = "spare_"
CHANNEL_LIMIT_UM = 12.0
DAMAGE_SHIFT_UM = 15.0
DAMAGE_GROWTH = 1.10
SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")


class Verdict:
    def __init__(self):
        self.misses = 0

    def expect(self, passed, text):
        print("targets: %s %s" % ("ok  " if passed else "FAIL", text), flush=True)
        self.misses += not passed


def log(text):
    print("targets: " + text, flush=True)


def layout_of(build, level):
    """The level's final DEF, else its placed one"""
    for name in ("final.def", "9_detail_place.def"):
        path = os.path.join(build, level, name)
        if os.path.isfile(path):
            return path
    return None


def vt_counts(design, damage):
    counts = {"L": 0, "R": 0, "SL": 0}
    for master, _ in design.components.values():
        match = VT.search(master)
        if match and not PHYSICAL.match(master):
            counts["SL" if damage and match.group(1) == "R" else match.group(1)] += 1
    return counts


def check_slvt(verdict, build, revision, damage):
    totals = {"L": 0, "R": 0, "SL": 0}
    for level, copies in (("lodos_slice", len(SLICES)), ("lodos_tu", 1)):
        path = layout_of(build, level)
        if path is None:
            verdict.expect(False, "%s %s has no layout under %s" % (revision, level, build))
            return
        counts = vt_counts(Def(path), damage and level == "lodos_slice")
        cells = sum(counts.values())
        share = counts["SL"] / cells if cells else 1.0
        verdict.expect(cells > 0 and share <= SLVT_LIMIT, "%s %s SLVT %.1f%% (%d of %d cells, %s)" %
                       (revision, level, 100 * share, counts["SL"], cells, os.path.basename(path)))
        for vt in totals:
            totals[vt] += copies * counts[vt]
    cells = sum(totals.values())
    share = totals["SL"] / cells
    verdict.expect(share <= SLVT_LIMIT, "%s in all SLVT %.1f%% (%d of %d cells, four slices and the top)" %
                   (revision, 100 * share, totals["SL"], cells))


def check_utilization(verdict, revision, slice_def, lefs, damage, target):
    """Cells, taps included, over the core less the memories and their halos, as the floorplan check counts it"""
    if not os.path.isfile(slice_def):
        verdict.expect(False, "no first placement of the %s slice at %s" % (revision, slice_def))
        return
    settings = read_settings(os.path.join(ROOT, "flow", "lodos_slice.tcl"))
    sizes = read_lef_sizes(lefs)
    design = Def(slice_def)
    margin = float(settings["core_margin"])
    core = (design.die[0] + margin, design.die[1] + margin, design.die[2] - margin, design.die[3] - margin)
    macros = [box_of(design, sizes, name) for name, (master, _) in design.components.items()
              if master in sizes and (sizes[master][2] or "").startswith("BLOCK")]
    halo = float(settings["memory_halo"])
    blocked = union_area([clip(grow(box, halo), core) for box in macros])
    cells = sum(sizes[master][0] * sizes[master][1] for name, (master, _) in design.components.items()
                if master in sizes and not (sizes[master][2] or "").startswith("BLOCK") and not name.startswith(SPARE_PREFIX))
    spares = sum(1 for name in design.components if name.startswith(SPARE_PREFIX))
    if spares:
        log("%s: %d spare cells added after global placement, left out of the utilization" % (revision, spares))
    free = (core[2] - core[0]) * (core[3] - core[1]) - blocked
    if damage:
        cells *= DAMAGE_GROWTH
        log("damage: cell area times %.2f in memory" % DAMAGE_GROWTH)
    utilization = cells / free
    verdict.expect(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                   "%s slice utilization %.1f%% (%.1f um2 over %.1f um2), target %.0f%% within %.0f point" %
                   (revision, 100 * utilization, cells, free, 100 * target, 100 * UTILIZATION_TOLERANCE))


def check_channels(verdict, revision, top_def, lefs, damage):
    if not os.path.isfile(top_def):
        verdict.expect(False, "%s has no top layout at %s" % (revision, top_def))
        return
    sizes = read_lef_sizes(lefs)
    design = Def(top_def)
    missing = [name for name in SLICES if name not in design.components or design.components[name][1] is None]
    if missing:
        verdict.expect(False, "%s %s not placed in %s" % (revision, ", ".join(missing), top_def))
        return
    boxes = {name: box_of(design, sizes, name) for name in SLICES}
    if damage:
        west, south, east, north = boxes[SLICES[0]]
        boxes[SLICES[0]] = (west, south + DAMAGE_SHIFT_UM, east, north + DAMAGE_SHIFT_UM)
        log("damage: %s moved %.0f um north in memory" % (SLICES[0], DAMAGE_SHIFT_UM))

    # Channels from north to south between neighbours
    for north, south in zip(SLICES, SLICES[1:]):
        gap = boxes[north][1] - boxes[south][3]
        verdict.expect(0.0 <= gap <= CHANNEL_LIMIT_UM, "%s channel %s to %s %.2f um (at most %.0f, %s)" %
                       (revision, north, south, gap, CHANNEL_LIMIT_UM, os.path.basename(top_def)))


def main():
    parser = argparse.ArgumentParser(description="Check SLVT share, slice utilization and channel widths.")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"), help="base revision's layout folder")
    parser.add_argument("--final-build", required=True, help="final revision's layout folder")
    parser.add_argument("--grade-build", help="layout folder of the 1.1 GHz grade, checked as the final revision is")
    parser.add_argument("--compact-build", help="layout folder of the compact derivative, whose slice starts at 65%%")
    parser.add_argument("--eco-build", action="append", default=[],
                        help="layout folder of a metal-only ECO's top (readback or count), whose slice is its "
                        "grade's; SLVT and channels only")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and memory LEF files (each revision's slice LEF is read from its build)")
    parser.add_argument("--damage", action="store_true", help="count the slice's RVT cells as SLVT, grow its cells and widen a channel, in memory")
    args = parser.parse_args()

    for path in args.lef:
        if not os.path.isfile(path):
            log("FAIL missing %s" % path)
            log("verdict FAIL")
            return 1

    revisions = [("base", args.build), ("final", args.final_build)]
    if args.grade_build:
        revisions.append(("grade", args.grade_build))
    if args.compact_build:
        revisions.append(("compact", args.compact_build))
    placed = list(revisions)
    for build in args.eco_build:
        revisions.append((os.path.basename(os.path.normpath(build)), build))
    for revision, build in revisions:
        log("%s layout under %s" % (revision, build))

    verdict = Verdict()
    log("SLVT share at most %.0f%% at each level and in all" % (100 * SLVT_LIMIT))
    if args.damage:
        log("damage: the slice's RVT cells counted as SLVT in memory")
    for revision, build in revisions:
        check_slvt(verdict, build, revision, args.damage)

    # The 53% is the final revision's figure, and the grade places the final revision's netlist. The compact
    # places it on its own outline at 65%.
    log("slice utilization at the first placement of the final revision, the grade and the compact")
    for revision, build in placed[1:]:
        target = COMPACT_UTILIZATION_TARGET if revision == "compact" else UTILIZATION_TARGET
        check_utilization(verdict, revision, os.path.join(build, "lodos_slice", "9_detail_place.def"), args.lef,
                          args.damage, target)

    log("channels between slices")
    for revision, build in revisions:
        top_def = layout_of(build, "lodos_tu") or os.path.join(build, "lodos_tu", "9_detail_place.def")
        slice_lef = os.path.join(build, "lodos_slice", "lodos_slice.lef")
        if not os.path.isfile(slice_lef):
            verdict.expect(False, "%s has no slice abstract %s" % (revision, slice_lef))
            continue
        check_channels(verdict, revision, top_def, args.lef + [slice_lef], args.damage)

    if verdict.misses:
        log("%d misses" % verdict.misses)
        log("verdict FAIL")
        return 1
    log("verdict PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
