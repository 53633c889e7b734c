#!/usr/bin/env python3
"""Four-state reset simulation"""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
BENCH = os.path.join(HERE, "reset_x_tb.sv")
PRESET_WRITES = 96

# Remove the reset of the sequencer's busy count, which then stays unknown
DAMAGE_FILE = "tu_sequencer.sv"
DAMAGE_LINE = re.compile(r"^\s*busy_count <= 7'd0;\s*\n", re.MULTILINE)


def log(text):
    print("reset_x: " + text, flush=True)


def stop(text):
    log("FAIL " + text)
    log("verdict FAIL")
    sys.exit(1)


def damaged_copy(files, out):
    """Copy the RTL and remove one register's reset"""
    folder = os.path.join(out, "damaged_rtl")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    copies = []
    for path in files:
        copy = os.path.join(folder, os.path.basename(path))
        shutil.copyfile(path, copy)
        copies.append(copy)
        if os.path.basename(path) == DAMAGE_FILE:
            with open(copy) as handle:
                text = handle.read()
            text, count = DAMAGE_LINE.subn("", text)
            if count != 1:
                stop("damage: %d reset lines of busy_count found in %s, expected 1" % (count, path))
            with open(copy, "w") as handle:
                handle.write(text)
            log("damage: reset of busy_count removed in a copy of %s" % path)
    if not any(os.path.basename(path) == DAMAGE_FILE for path in files):
        stop("damage: no %s among the RTL files" % DAMAGE_FILE)
    return copies


def main():
    parser = argparse.ArgumentParser(description="Simulate a reset from X and look for unknown control outputs.")
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL files of the top, in order")
    parser.add_argument("--netlist", nargs="*", default=[], help="netlists of the top and the slice, in place of the RTL")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files of the cells, for netlists")
    parser.add_argument("--views", nargs="*", default=[], help="models of the clock gate cell and the memory")
    parser.add_argument("--sim", required=True, help="simulator command, with {files} and {top}")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--damage", action="store_true", help="remove one reset in a copy of the RTL")
    args = parser.parse_args()

    if bool(args.rtl) == bool(args.netlist):
        stop("give either --rtl or --netlist")
    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)
    for path in args.rtl + args.netlist + args.views:
        if not os.path.isfile(path):
            stop("missing %s" % path)

    # Sources
    if args.rtl:
        design = damaged_copy(args.rtl, out) if args.damage else args.rtl
        sources = list(args.views) + design
        folders = sorted({os.path.dirname(path) or "." for path in args.rtl})
        log("RTL, %d files from %s%s" % (len(design), ", ".join(folders), ", damaged" if args.damage else ""))
    else:
        if args.damage:
            stop("damage applies to the RTL only")
        try:
            sources = cell_models.write_models(args.netlist, args.liberty, args.views, out, log) + args.netlist
        except cell_models.ModelError as error:
            stop(str(error))
        log("netlists %s" % ", ".join(args.netlist))
    files = os.path.join(out, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in sources + [BENCH]) + "\n")

    # Simulate
    command = args.sim.format(files=files, top="reset_x_tb")
    log("simulating: %s" % command)
    sim_log = os.path.join(out, "sim.log")
    try:
        with open(sim_log, "w") as handle:
            result = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT, cwd=out,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        stop("the simulation ran past %d s" % args.timeout)
    with open(sim_log) as handle:
        lines = [line.rstrip() for line in handle]
    for line in lines:
        if line.startswith("reset_x: "):
            print(line, flush=True)

    # Judge
    done = "reset_x: done" in lines
    unknown = [int(match.group(1)) for match in (re.fullmatch(r"reset_x: (\d+) unknown values.*", line) for line in lines)
               if match]
    writes = [int(match.group(1)) for match in (re.fullmatch(r"reset_x: (\d+) east writes.*", line) for line in lines)
              if match]
    if not done or len(unknown) != 1 or len(writes) != 1:
        stop("the simulation exited %d without a result:\n%s" % (result.returncode, "\n".join(lines[-15:])))
    failed = unknown[0] > 0
    if result.returncode != 0:
        errors = [line for line in lines if "error" in line.lower()]
        log("FAIL the simulation exited %d, %d error lines, the first: %s" %
            (result.returncode, len(errors), errors[0] if errors else "none"))
        failed = True
    if writes[0] != PRESET_WRITES:
        log("FAIL the default preset slot gave %d east writes, not %d" % (writes[0], PRESET_WRITES))
        failed = True
    if failed:
        log("verdict FAIL")
        return 1
    log("no control output unknown after reset")
    log("verdict PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
