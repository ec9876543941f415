#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# move_pin.py : copy of an abstract with one pin's shapes moved
# ---------------------------------------------------------------------------
"""Copy a LEF abstract with every shape of one pin moved along x."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--abstract", required=True)
parser.add_argument("--pin", required=True)
parser.add_argument("--dx", type=float, required=True, help="um")
parser.add_argument("--output", required=True)
args = parser.parse_args()

with open(args.abstract) as handle:
    text = handle.read()
pin = re.search(r"^  PIN " + re.escape(args.pin) + r"\n.*?^  END " + re.escape(args.pin) + r"\n", text, re.S | re.M)
if not pin:
    sys.exit(f"move_pin.py: no pin {args.pin} in {args.abstract}")


def moved(match):
    x1, y1, x2, y2 = (float(value) for value in match.group(1).split())
    return f"RECT  {x1 + args.dx:g} {y1:g} {x2 + args.dx:g} {y2:g} ;"


body = re.sub(r"RECT\s+([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)\s*;", moved, pin.group(0))
with open(args.output, "w") as handle:
    handle.write(text.replace(pin.group(0), body, 1))
print(f"move_pin.py: {args.pin} moved by {args.dx:g} um")
