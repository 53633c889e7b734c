#!/usr/bin/env python3
"""Mutant copy of the RTL"""

import argparse
import json
import os
import re
import shutil
import sys


def log(text):
    print("mutant_copy: " + text, flush=True)


def fail(text):
    log("FAILED " + text)
    sys.exit(1)


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        fail("%s: %r found %d times, wanted once" % (where, old, count))
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser(description="Copy the RTL twice, the second copy with one mutation.")
    parser.add_argument("--case", required=True, help="mutant case, JSON")
    parser.add_argument("--top", required=True, help="top module of the copy")
    parser.add_argument("--out", required=True, help="folder for design/, mutant/ and their file lists")
    parser.add_argument("files", nargs="+", help="RTL files in read order")
    args = parser.parse_args()

    case = json.loads(read(args.case))
    for key in ("name", "file", "from", "to"):
        if key not in case:
            fail("%s has no %s" % (args.case, key))
    instances = case.get("instances", {}).get(args.top, [])

    # Copy the RTL twice
    design_dir = os.path.join(args.out, "design")
    mutant_dir = os.path.join(args.out, "mutant")
    for folder in (design_dir, mutant_dir):
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
    names = []
    for path in args.files:
        if not os.path.isfile(path):
            fail("no RTL file %s" % path)
        name = os.path.basename(path)
        if name in names:
            fail("two RTL files named %s" % name)
        names.append(name)
        shutil.copyfile(path, os.path.join(design_dir, name))
        shutil.copyfile(path, os.path.join(mutant_dir, name))
    mutant_names = list(names)

    # Give each module on the instance path a renamed copy, so that only that instance changes
    # A module is held in a file of its own name, so the instantiation line names the file to copy.
    parent = args.top
    for instance in instances:
        parent_file = os.path.join(mutant_dir, parent + ".sv")
        if not os.path.isfile(parent_file):
            fail("no file for module %s" % parent)
        text = read(parent_file)
        found = re.findall(r"^\s*(\w+)\s+%s\s*\(" % re.escape(instance), text, re.MULTILINE)
        if len(found) != 1:
            fail("%s: instance %s found %d times" % (parent, instance, len(found)))
        child = found[0]
        renamed = child + "_mutant"
        text = re.sub(r"^(\s*)%s(\s+%s\s*\()" % (child, re.escape(instance)), r"\g<1>%s\g<2>" % renamed, text,
                      count=1, flags=re.MULTILINE)
        write(parent_file, text)
        child_file = os.path.join(mutant_dir, child + ".sv")
        if not os.path.isfile(child_file):
            fail("no file for module %s" % child)
        child_text = replace_once(read(child_file), "module %s\n" % child, "module %s\n" % renamed, child)
        write(os.path.join(mutant_dir, renamed + ".sv"), child_text)
        mutant_names.insert(mutant_names.index(child + ".sv") + 1, renamed + ".sv")
        log("%s.%s takes the copy %s" % (parent, instance, renamed))
        parent = renamed

    # Apply the mutation to the innermost copy, or to the file itself without an instance path
    target = parent + ".sv" if instances else case["file"]
    if instances and not target.startswith(os.path.splitext(case["file"])[0]):
        fail("the instance path ends in %s, not in %s" % (target, case["file"]))
    target_path = os.path.join(mutant_dir, target)
    text = read(target_path)
    lines = text.split("\n")
    hits = [number for number, line in enumerate(lines) if line == case["from"]]
    if len(hits) != 1:
        fail("%s: the line %r found %d times, wanted once" % (target, case["from"], len(hits)))
    lines[hits[0]] = case["to"]
    write(target_path, "\n".join(lines))
    log("%s line %d: %s" % (target, hits[0] + 1, case["to"].strip()))

    # Write the file lists
    write(os.path.join(args.out, "design.f"), "".join(os.path.join(design_dir, name) + "\n" for name in names))
    write(os.path.join(args.out, "mutant.f"), "".join(os.path.join(mutant_dir, name) + "\n" for name in mutant_names))
    log("%s: design and mutant copies in %s" % (case["name"], args.out))


if __name__ == "__main__":
    main()
