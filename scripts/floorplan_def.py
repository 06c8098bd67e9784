#!/usr/bin/env python3
"""Writes a released layout's floorplan (die, rows, tracks and pins) as a DEF of its own."""
import sys

KEPT = {"PINS"}
DROPPED = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "BLOCKAGES", "SPECIALNETS", "NETS", "REGIONS", "GROUPS", "FILLS"}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: floorplan_def.py RELEASED.def FLOORPLAN.def")
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        sys.exit(f"floorplan_def: cannot read {sys.argv[1]}: {error}")
    out = []
    section = None
    found = set()
    for line in lines:
        words = line.split()
        if section is None and words and words[0] in KEPT | DROPPED:
            section = words[0]
            found.add(section)
        if section is None or section in KEPT:
            out.append(line)
        if section is not None and words[:2] == ["END", section]:
            section = None
    if section is not None or "PINS" not in found or not out or out[-1].split() != ["END", "DESIGN"]:
        sys.exit(f"floorplan_def: {sys.argv[1]} has no complete PINS section or ends early")
    for key in ("DIEAREA", "ROW", "TRACKS"):
        if not any(line.startswith(key) for line in out):
            sys.exit(f"floorplan_def: {sys.argv[1]} has no {key}")
    open(sys.argv[2], "w").write("\n".join(out) + "\n")
    print(f"floorplan_def: {sys.argv[2]} from {sys.argv[1]}, {len(out)} lines")


if __name__ == "__main__":
    main()
