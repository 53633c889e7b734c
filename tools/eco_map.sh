#!/bin/sh
# Mapping of an ECO patch onto spare cells
# The words (in=, out=, top=, cells=, libs=) pass on to eco_map.tcl.
exec gatesyn "$(dirname "$0")/eco_map.tcl" "$@"
