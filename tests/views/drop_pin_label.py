#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# drop_pin_label.py : copy of a GDS without one pin's label
# ---------------------------------------------------------------------------
"""Copy a GDS with every text of one pin's name taken out of the top cell."""

import argparse
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--gds", required=True)
parser.add_argument("--pin", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

layout = kdb.Layout()
layout.read(args.gds)
top = layout.top_cell()
dropped = 0
for index in layout.layer_indexes():
    shapes = top.shapes(index)
    for shape in list(shapes.each(kdb.Shapes.STexts)):
        if shape.text_string == args.pin:
            shapes.erase(shape)
            dropped += 1
if not dropped:
    sys.exit(f"drop_pin_label.py: no label {args.pin} in {args.gds}")
layout.write(args.output)
print(f"drop_pin_label.py: {dropped} labels of {args.pin} dropped")
