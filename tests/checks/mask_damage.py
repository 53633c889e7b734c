#!/usr/bin/env python3
"""GDS with one cell moved"""

import argparse
import os
import sys

from release_digest import CheckError, move_cell


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS with the first standard cell of its top moved.")
    parser.add_argument("--gds", required=True, help="GDS to copy, which is only read")
    parser.add_argument("--top", required=True, help="structure whose first standard cell moves")
    parser.add_argument("--out", required=True, help="damaged copy to write")
    args = parser.parse_args()
    if not os.path.isfile(args.gds):
        raise CheckError("%s is missing" % args.gds)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    print("mask_damage: damage: " + move_cell(args.gds, args.out, args.top), flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print("mask_damage: FAILED: %s" % error, flush=True)
        sys.exit(1)
