#!/usr/bin/env python3
"""Sequential proof of a mutant against the design"""

import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, ".."))
COPY = os.path.join(ROOT, "tests", "checks", "mutant_copy.py")
SYNTH_SCRIPT = os.path.join(HERE, "mutant_synth.tcl")
MODEL_BOX = "register_file_array"


def log(message):
    print("mutant_prove: " + message, flush=True)


def quoted(text):
    return "'%s'" % text.replace("'", "''")


def run(command, log_path, cwd=None, timeout=None, env=None):
    """Run a command into a log, and give its exit code, or None when it ran out of time"""
    with open(log_path, "w") as handle:
        try:
            return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                  env=env).returncode
        except subprocess.TimeoutExpired:
            return None
        except OSError as error:
            handle.write("%s\n" % error)
            return 127


def tail(path, count):
    with open(path, errors="replace") as handle:
        return [line.rstrip() for line in handle.readlines()[-count:]]


def read_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def job_text(golden, candidate, boxes, top, libraries, args, mode, hints):
    lines = [
        "input_paths:",
        "  - [%s, %s]" % (quoted(golden), quoted(boxes)),
        "  - [%s, %s]" % (quoted(candidate), quoted(boxes)),
        "verilog_design1_top: %s" % quoted(top),
        "verilog_design2_top: %s" % quoted(top),
        "liberty_files: [%s]" % ", ".join(quoted(library) for library in libraries),
        "mode: %s" % mode,
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk']",
    ]
    if mode == "reset":
        lines += ["reset: {rst_n: 0}", "reset_cycles: %d" % args.reset_cycles]
    if hints:
        lines.append("hints: [%s]" % ", ".join(quoted(hint) for hint in hints))
    lines += [
        "threads: %d" % args.threads,
        "budget_wall_s: %d" % args.wall_s,
        "report_json: report.json",
    ]
    return "\n".join(lines) + "\n"


def check(args, name, folder, inputs, job):
    """Run one job of the checker in a real folder with its inputs one level down"""
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "in"))
    for source, target in inputs:
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(folder, "in", target))
        else:
            shutil.copyfile(source, os.path.join(folder, "in", target))
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write(job)
    command = shlex.split(args.checker) + ["--config", "job.yaml"]
    log("%s: %s in %s" % (name, " ".join(command), folder))
    start = time.time()
    code = run(command, os.path.join(folder, "check.log"), cwd=folder, timeout=args.wall_s + 300)
    wall = time.time() - start
    verdict = [line for line in tail(os.path.join(folder, "check.log"), 400) if "Verdict:" in line]
    verdict = verdict[-1][verdict[-1].index("Verdict:"):] if verdict else "no verdict line"
    report = {}
    if os.path.exists(os.path.join(folder, "report.json")):
        with open(os.path.join(folder, "report.json")) as handle:
            report = json.load(handle)
    if code is None:
        verdict = "no answer within %d s" % (args.wall_s + 300)
    log("%s: exit %s in %.0f s, %s" % (name, code, wall, verdict[:300]))
    if report.get("why"):
        log("%s: %s" % (name, report["why"][:300]))
    return {"exit": code, "wall_s": round(wall, 1), "verdict": verdict, "report_verdict": report.get("verdict"),
            "why": report.get("why")}


def main():
    parser = argparse.ArgumentParser(description="Prove a mutant equal to the design from reset.")
    parser.add_argument("--checker", required=True, help="command of the equivalence checker")
    parser.add_argument("--synth", required=True, help="command of synthesis")
    parser.add_argument("--case", required=True, help="mutant case, JSON")
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", required=True, help="file that lists the RTL in read order")
    parser.add_argument("--model", required=True, help="register file model for the proof")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--box", action="append", default=[], help="a module kept as a box in both designs")
    parser.add_argument("--relation", help="folder of the relation between the designs")
    parser.add_argument("--reset-cycles", type=int, default=11)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall-s", type=int, default=600)
    parser.add_argument("--expect", choices=("equivalent", "different"), required=True)
    parser.add_argument("--out", required=True, help="working folder, emptied first")
    args = parser.parse_args()

    out = os.path.realpath(args.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    with open(args.case) as handle:
        case = json.load(handle)
    result = {"name": case["name"], "top": args.top, "expect": args.expect, "change": case["to"].strip(),
              "signoff": case.get("signoff", "")}
    result_path = os.path.join(out, "result.json")

    def finish(outcome, passed):
        result["outcome"] = outcome
        result["passed"] = passed
        with open(result_path, "w") as handle:
            json.dump(result, handle, indent=1)
        log("%s at %s: %s, %s" % (case["name"], args.top, outcome, "as expected" if passed else "FAILED"))
        return 0 if passed else 1

    for library in args.lib + [args.model]:
        if not os.path.isfile(library):
            log("no file %s" % library)
            return finish("not run", False)

    # Copy the RTL and apply the mutation
    files = read_list(args.files)
    copy_log = os.path.join(out, "copy.log")
    code = run([sys.executable, COPY, "--case", args.case, "--top", args.top, "--out", os.path.join(out, "copy")] + files,
               copy_log)
    for line in tail(copy_log, 6):
        print("  " + line, flush=True)
    if code != 0:
        return finish("not run: the mutation did not apply", False)
    design_files = read_list(os.path.join(out, "copy", "design.f")) + [os.path.realpath(args.model)]
    mutant_files = read_list(os.path.join(out, "copy", "mutant.f")) + [os.path.realpath(args.model)]

    # Write the references of both copies, with the register file's array and the named modules as boxes
    libraries = [os.path.realpath(library) for library in args.lib]
    boxes = [MODEL_BOX] + args.box
    synth = shlex.split(args.synth)
    for copy, sources in (("design", design_files), ("mutant", mutant_files)):
        command = synth + ["ref", "--threads", str(args.threads), "--top", args.top]
        command += [word for library in libraries for word in ("--lib", library)]
        command += [word for box in boxes for word in ("--blackbox", box)]
        command += ["--findings", os.path.join(out, copy + ".findings"), "-o", os.path.join(out, copy + ".v")] + sources
        log("reference of the %s copy" % copy)
        if run(command, os.path.join(out, copy + "_ref.log")) != 0:
            for line in tail(os.path.join(out, copy + "_ref.log"), 10):
                print("  " + line, flush=True)
            return finish("not run: no reference of the %s copy" % copy, False)

    # Synthesize the mutant copy
    log("synthesis of the mutant copy")
    command = synth + [SYNTH_SCRIPT, "top=%s" % args.top, "out=%s" % os.path.join(out, "synth"),
                       "threads=%d" % args.threads, "boxes=%s" % " ".join(boxes), "files=%s" % " ".join(mutant_files)]
    if run(command, os.path.join(out, "synth.log")) != 0:
        for line in tail(os.path.join(out, "synth.log"), 10):
            print("  " + line, flush=True)
        return finish("not run: synthesis of the mutant copy failed", False)
    netlist = os.path.join(out, "synth", args.top + ".v")

    # Prove the netlist equal to the mutant copy from the same reset, guided by the stages of its synthesis
    link_job = job_text("in/mutant.v", "in/net.v", "in/mutant.v.boxes", args.top, libraries, args, "reset",
                        ["in/stages"])
    result["link"] = check(args, "netlist against the mutant copy", os.path.join(out, "link"),
                           [(os.path.join(out, "mutant.v"), "mutant.v"), (os.path.join(out, "mutant.v.boxes"),
                            "mutant.v.boxes"), (netlist, "net.v"), (os.path.join(out, "synth", "stages"), "stages")],
                           link_job)
    if result["link"]["exit"] != 0:
        return finish("no answer: the mutant's netlist is not proved equal to the mutant copy", False)

    # Prove the netlist equal to the design from reset, with registers free
    hints = []
    inputs = [(os.path.join(out, "design.v"), "design.v"), (os.path.join(out, "design.v.boxes"), "design.v.boxes"),
              (netlist, "net.v")]
    if args.relation:
        hints = ["in/relation"]
        inputs.append((os.path.realpath(args.relation), "relation"))
    proof_job = job_text("in/design.v", "in/net.v", "in/design.v.boxes", args.top, libraries, args, "reset", hints)
    proof_folder = os.path.join(out, "proof")
    result["proof"] = check(args, "mutant against the design from reset", proof_folder, inputs, proof_job)
    code = result["proof"]["exit"]

    # Say what stays open when a relation was given and the proof gave no answer
    if code == 2 and args.relation:
        command = shlex.split(args.checker) + ["open", "--config", "job.yaml", "open.txt"]
        open_code = run(command, os.path.join(proof_folder, "open.log"), cwd=proof_folder, timeout=args.wall_s + 300)
        lines = [line.strip() for line in tail(os.path.join(proof_folder, "open.log"), 200)
                 if line.startswith("A B, step:") or line.startswith("not proved")]
        result["open"] = {"exit": open_code, "lines": [line[:300] for line in lines]}
        for line in lines:
            log("open: " + line[:300])

    if code == 0:
        return finish("proved equivalent", args.expect == "equivalent")
    if code == 1:
        return finish("not equivalent, the checker found a difference", args.expect == "different")
    return finish("no answer (exit %s)" % code, False)


if __name__ == "__main__":
    sys.exit(main())
