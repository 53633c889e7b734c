#!/usr/bin/env python3
"""Leakage patch on a copy of the RTL"""

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))


def fail(message):
    print("apply: FAILED: " + message, file=sys.stderr)
    sys.exit(1)


def run_patch(patch, folder, dry_run):
    command = ["patch", "-p1", "--forward", "--batch", "--fuzz=0", "--no-backup-if-mismatch",
               "-d", folder, "-i", patch]
    if dry_run:
        command.append("--dry-run")
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    for line in output.splitlines():
        print("  " + line)
    return result.returncode, output


def main():
    parser = argparse.ArgumentParser(description="Copy the RTL and apply the leakage patch to the copy.")
    parser.add_argument("--out", required=True, help="folder for the patched RTL, replaced if it exists")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL to copy")
    parser.add_argument("--patch", default=os.path.join(HERE, "leak.patch"), help="patch to apply")
    args = parser.parse_args()

    source = os.path.realpath(args.rtl)
    out = os.path.realpath(args.out)
    if not os.path.isdir(source):
        fail("no RTL folder at %s" % args.rtl)
    if not os.path.isfile(args.patch):
        fail("no patch at %s" % args.patch)

    # Refuse an output folder that holds the source or the repository
    for guarded in (source, os.path.realpath(ROOT)):
        if guarded == out or guarded.startswith(out + os.sep):
            fail("%s would replace %s" % (args.out, guarded))

    # Copy the RTL
    print("apply: copying %s to %s" % (os.path.relpath(source), args.out), flush=True)
    if os.path.exists(out):
        shutil.rmtree(out)
    shutil.copytree(source, out)

    # Try the patch first, so that a failure leaves no half-patched copy in use
    # An offset means the RTL moved since the patch was made, so it counts as a failure too.
    print("apply: checking %s" % os.path.relpath(args.patch), flush=True)
    code, output = run_patch(args.patch, out, True)
    if code != 0 or re.search(r"offset|fuzz|FAILED|rej|Skipping|Reversed", output):
        shutil.rmtree(out)
        fail("%s does not apply cleanly to %s" % (args.patch, args.rtl))

    # Apply it
    print("apply: patching", flush=True)
    code, output = run_patch(args.patch, out, False)
    if code != 0:
        shutil.rmtree(out)
        fail("patch exited with %d" % code)
    patched = len(re.findall(r"^patching file ", output, re.MULTILINE))
    print("apply: %d files patched in %s" % (patched, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
