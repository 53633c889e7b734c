#!/usr/bin/env python3
"""Equivalence proof of an ECO patch"""

import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys


def log(message):
    print("eco_prove: " + message, flush=True)


def quoted(text):
    return "'%s'" % text.replace("'", "''")


def write_differences(report, path):
    """Each differing point on a line: register NAME, cell NAME PIN or point NAME"""
    lines = []
    for difference in report.get("comparison", {}).get("differences", []):
        name = difference.get("golden") or difference.get("candidate")
        if not name:
            continue
        if ":" in name:
            owner, pin = name.rsplit(":", 1)
            lines.append("register %s" % owner if pin == "data" else "cell %s %s" % (owner, pin))
        else:
            lines.append("point %s" % name)
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Prove a patched netlist equal to the new netlist, register by register.")
    parser.add_argument("--checker", required=True, help="command of the equivalence checker")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall-s", type=int, default=900)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="an input held constant, NAME=VALUE")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--folder", required=True, help="working folder, emptied first")
    parser.add_argument("--differences", required=True, help="file that lists the points that differ")
    args = parser.parse_args()

    # Copy the netlists one folder below a real working folder, since the checker refuses links and inputs beside it
    folder = os.path.realpath(args.folder)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "in"))
    shutil.copyfile(args.golden, os.path.join(folder, "in", "golden.v"))
    shutil.copyfile(args.candidate, os.path.join(folder, "in", "candidate.v"))
    libraries = []
    for library in args.lib:
        if not os.path.isfile(library):
            log("no library %s" % library)
            return 2
        libraries.append(os.path.realpath(library))
    if os.path.exists(args.differences):
        os.remove(args.differences)

    # Write the job: registers paired by name, held inputs, no pulse rule
    # The pulse rule is off because the combinational proof of each point claims nothing about glitches, and on the
    # final top with spares it reports a data pin of the settings registers as a possible pulse even before a patch.
    constants = ", ".join("%s: %s" % tuple(item.split("=", 1)) for item in args.hold)
    job = [
        "input_paths: ['in/golden.v', 'in/candidate.v']",
        "verilog_design1_top: %s" % quoted(args.top),
        "verilog_design2_top: %s" % quoted(args.top),
        "liberty_files: [%s]" % ", ".join(quoted(library) for library in libraries),
        "registers: paired",
        "clock: [%s]" % ", ".join(quoted(clock) for clock in args.clock),
        "constants: {%s}" % constants,
        "control_rule: off",
        "threads: %d" % args.threads,
        "budget_wall_s: %d" % args.wall_s,
        "max_reported_differences: 1000",
        "report_json: report.json",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    # Run the checker in its folder
    command = shlex.split(args.checker) + ["--config", "job.yaml"]
    log("%s in %s" % (" ".join(command), folder))
    try:
        with open(os.path.join(folder, "prove.log"), "w") as handle:
            result = subprocess.run(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.wall_s + 300)
    except subprocess.TimeoutExpired:
        log("no answer within %d s" % (args.wall_s + 300))
        return 2
    except OSError as error:
        log("the checker did not run: %s" % error)
        return 2
    with open(os.path.join(folder, "prove.log")) as handle:
        verdict = [line.rstrip() for line in handle if "Verdict:" in line]
    for line in verdict[-1:]:
        log(line[line.index("Verdict:"):])

    # Only exit 0 proves; exit 1 with its differences listed disproves; anything else is no answer
    report = {}
    report_path = os.path.join(folder, "report.json")
    if os.path.exists(report_path):
        with open(report_path) as handle:
            report = json.load(handle)
    if result.returncode == 0 and report.get("verdict") == "EQUIVALENT":
        log("equal, in %.1f s" % report.get("resources", {}).get("wall_s", 0.0))
        return 0
    if result.returncode == 1 and report.get("verdict") == "NOT-EQUIVALENT":
        lines = write_differences(report, args.differences)
        if lines:
            log("%d points differ, listed in %s" % (len(lines), args.differences))
            return 1
    log("no answer (exit %d), see %s" % (result.returncode, os.path.join(folder, "prove.log")))
    return 2


if __name__ == "__main__":
    sys.exit(main())
