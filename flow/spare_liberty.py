#!/usr/bin/env python3
"""Liberty of the spare masters for mapping a patch"""

import argparse
import gzip
import os
import re
import sys

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", re.M)


def fail(message):
    print("spare_liberty: FAILED: " + message, file=sys.stderr, flush=True)
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_end(text, start):
    """Index just past the brace that closes the group opening at or after start"""
    depth = 0
    at = text.index("{", start)
    while at < len(text):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at + 1
        at += 1
    fail("a group that opens at character %d never closes" % start)


def groups(text, name):
    """Spans of every group NAME (...) { ... } in text"""
    found = []
    for match in re.finditer(r"\b%s\s*\([^)]*\)\s*\{" % name, text):
        found.append((match.start(), group_end(text, match.start())))
    return found


def cut(text, spans):
    for start, end in sorted(spans, reverse=True):
        text = text[:start] + text[end:]
    return text


def with_area(block, area):
    block, count = re.subn(r"\barea\s*:\s*[0-9.eE+-]+[ \t]*;?", "area : %g;" % area, block, count=1)
    if count != 1:
        fail("a cell has no area")
    return block


def tied_copy(block, source, name, pin, value):
    """A copy of a cell with one input tied, as a cell of its own that lacks that pin"""
    block = block.replace("cell (%s)" % source, "cell (%s)" % name, 1)
    if name not in block:
        fail("cannot rename %s" % source)
    spans = [span for span in groups(block, "pin") if re.match(r"pin\s*\(\s*\"?%s\"?\s*\)" % pin, block[span[0]:])]
    if len(spans) != 1:
        fail("%s has no single pin %s" % (source, pin))
    spans += [span for kind in ("timing", "internal_power")
              for span in groups(block, kind) if re.search(r"related_pin\s*:\s*\"%s\"" % pin, block[span[0]:span[1]])]
    spans += groups(block, "leakage_power")
    block = cut(block, spans)

    # Put the tied value into the output's function
    def tie(match):
        function = re.sub(r"(?<![A-Za-z0-9_])%s(?![A-Za-z0-9_])" % pin, str(value), match.group(1))
        return 'function : "%s"' % function
    block, count = re.subn(r'(?<![A-Za-z_])function\s*:\s*"([^"]*)"', tie, block)
    if count != 1:
        fail("%s has no single output function" % source)
    return block


def main():
    parser = argparse.ArgumentParser(description="Write the spare masters' Liberty with areas that rank them by "
                                                 "how many are free, and tied copies as cells of their own")
    parser.add_argument("--lib", nargs="+", required=True, help="the kit's Liberty files that hold the masters")
    parser.add_argument("--cell", action="append", default=[], help="MASTER=AREA")
    parser.add_argument("--tied", action="append", default=[], help="NAME=MASTER:PIN=VALUE:AREA")
    parser.add_argument("--out", required=True, help="folder for one Liberty file for each source file used")
    args = parser.parse_args()

    wanted = {}
    for item in args.cell:
        master, area = item.split("=")
        wanted[master] = float(area)
    tied = []
    for item in args.tied:
        name, rest = item.split("=", 1)
        master, assignment, area = rest.split(":")
        pin, value = assignment.split("=")
        tied.append((name, master, pin, int(value), float(area)))
    needed = set(wanted) | {master for _, master, *_ in tied}

    os.makedirs(args.out, exist_ok=True)
    found = set()
    written = []
    for path in args.lib:
        text = read_text(path)
        cells = list(CELL.finditer(text))
        if not cells:
            fail("%s holds no cell" % path)
        blocks = {match.group(1): text[match.start():group_end(text, match.start())] for match in cells
                  if match.group(1) in needed}
        if not blocks:
            continue
        header = text[:cells[0].start()]
        parts = []
        for master, block in blocks.items():
            if master in wanted:
                parts.append(with_area(block, wanted[master]))
            for name, source, pin, value, area in tied:
                if source == master:
                    parts.append(with_area(tied_copy(block, source, name, pin, value), area))
        found |= set(blocks)
        out = os.path.join(args.out, "spares_%d.lib" % len(written))
        with open(out, "w") as handle:
            handle.write("/* Spare masters for patch mapping, written by flow/spare_liberty.py from %s */\n"
                         % os.path.basename(path))
            handle.write(header)
            handle.write("\n".join(parts))
            handle.write("\n}\n")
        written.append(out)
    missing = needed - found
    if missing:
        fail("no Liberty file holds %s" % ", ".join(sorted(missing)))
    print("spare_liberty: %d cells and %d tied copies in %s" % (len(wanted), len(tied), " ".join(written)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
