#!/usr/bin/env python3
"""Netlist copy without some output ports, for the equivalence check."""

import argparse
import re
import sys


def strip(text, top, port):
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit("strip_ports: no module %s" % top)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit("strip_ports: %s has no port %s" % (top, port))
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Keep the port's net as a wire, since the chain's last flop still drives it
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
    text, count = declaration.subn(r"\1wire\2%s;" % port, text, count=1)
    if count != 1:
        sys.exit("strip_ports: no output declaration of %s" % port)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    for port in args.port:
        text = strip(text, args.top, port)
        print("strip_ports: removed %s from %s" % (port, args.top))
    with open(args.copy, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
