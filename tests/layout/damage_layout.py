#!/usr/bin/env python3
"""Damaged copies of a placed layout, which the floorplan check must reject."""

import argparse
import os
import re
import shutil
import sys


def turn_memory(text):
    """Mirrors the first memory, so that its pins face the wrong way."""
    pattern = re.compile(r"^(\s+- \S+ fakeregfile_128x64 .*?\) )(N|FN)( ;)", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit("damage: no memory in the layout")
    turned = "FN" if match.group(2) == "N" else "N"
    return text[:match.start(2)] + turned + text[match.end(2):]


def move_pin(text):
    """Moves the first pin on the west edge to the east edge."""
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    east = int(die.group(3))
    pattern = re.compile(r"(\+ (?:FIXED|PLACED) \( )(\d+) (-?\d+)( \) N ;)")
    for match in pattern.finditer(text, text.index("\nPINS ")):
        if int(match.group(2)) < east // 10:
            return text[:match.start(2)] + str(east - int(match.group(2))) + text[match.end(2):]
    sys.exit("damage: no pin on the west edge")


def swap_pins(text):
    """Swaps the places of the first two pins on the west edge, which keeps both on their edge."""
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    east = int(die.group(3))
    pattern = re.compile(r"(\+ (?:FIXED|PLACED) \( )(\d+) (-?\d+)( \) N ;)")
    found = [match for match in pattern.finditer(text, text.index("\nPINS ")) if int(match.group(2)) < east // 10][:2]
    if len(found) < 2 or found[0].group(3) == found[1].group(3):
        sys.exit("damage: no two pins apart on the west edge")
    first, second = found
    return (text[:first.start(3)] + second.group(3) + text[first.end(3):second.start(3)] + first.group(3)
            + text[second.end(3):])


def drop_flop(lines):
    """Leaves the second flop of the first chain out of the chain file."""
    flops = [index for index, line in enumerate(lines) if line.strip() and not line.startswith(("#", "chain"))]
    return lines[:flops[1]] + lines[flops[1] + 1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("damage", choices=["memory", "pin", "order", "chain"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    def_out = os.path.join(args.out, "damaged.def")
    chains_out = os.path.join(args.out, "damaged_chains.txt")
    with open(args.def_file) as handle:
        text = handle.read()
    if args.damage == "memory":
        text = turn_memory(text)
    elif args.damage == "pin":
        text = move_pin(text)
    elif args.damage == "order":
        text = swap_pins(text)
    with open(def_out, "w") as handle:
        handle.write(text)
    if args.damage == "chain":
        with open(args.chains) as handle:
            lines = handle.readlines()
        with open(chains_out, "w") as handle:
            handle.writelines(drop_flop(lines))
    else:
        shutil.copyfile(args.chains, chains_out)
    print("damage: %s written to %s" % (args.damage, args.out))


if __name__ == "__main__":
    main()
