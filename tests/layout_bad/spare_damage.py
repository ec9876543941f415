#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_damage.py : DEF copy with broken spare islands
# ---------------------------------------------------------------------------
"""Writes a copy of a DEF for the spare check's bad case.

Island 000 loses its first NAND2, the first flop of island 001 loses the
spare prefix, the first inverter input of island 002 moves from its tie net
to the first design net, and every island with a cell in the die's
southwest corner is removed. Exits 2 if an island that it damages is not in
the DEF.
"""

import argparse
import re
import sys

CORNER_UM = 700.0
DROPPED = "spare_000_nand2_0"
RENAMED = ("spare_001_flop_0", "extra_001_flop_0")
MOVED = ("spare_002_inv_0", "A")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Islands in the corner
    units = 1000.0
    corner = set()
    names = set()
    with open(arguments.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"\s*-\s+(spare_(\d+)_\w+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                names.add(match.group(1))
                if int(match.group(3)) < CORNER_UM * units and int(match.group(4)) < CORNER_UM * units:
                    corner.add(match.group(2))
            if line.startswith("END COMPONENTS"):
                break
    for name in (DROPPED, RENAMED[0], MOVED[0]):
        if name not in names:
            print("spare damage: no %s in %s" % (name, arguments.def_file))
            return 2
    if not corner:
        print("spare damage: no island in the southwest corner")
        return 2
    corner -= {"000", "001", "002"}
    gone = re.compile(r"spare_(%s)_\w+$" % "|".join(sorted(corner)))

    section = None
    moved_pin = "( %s %s )" % MOVED
    placed = False
    with open(arguments.def_file) as source, open(arguments.output, "w") as output:
        for line in source:
            words = line.split()
            if line.startswith(("COMPONENTS", "NETS")):
                section = words[0]
            elif line.startswith("END "):
                section = None
            if section == "COMPONENTS" and len(words) > 1 and words[0] == "-":
                if words[1] == DROPPED or gone.match(words[1]):
                    continue
            if section == "NETS":
                line = re.sub(r"\(\s*%s\s+\S+\s*\)" % DROPPED, "", line)
                line = line.replace(moved_pin, "")
                if not placed and len(words) > 1 and words[0] == "-" and not words[1].startswith("spare_"):
                    line = line.replace("- %s " % words[1], "- %s %s " % (words[1], moved_pin), 1)
                    placed = True
            line = line.replace(RENAMED[0], RENAMED[1])
            output.write(line)
    print("spare damage: %s removed, %s renamed %s, %s %s on a design net, islands %s removed"
          % (DROPPED, RENAMED[0], RENAMED[1], *MOVED, " ".join(sorted(corner))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
