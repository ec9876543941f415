#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gds_pins.py : pin shapes copied to the drawn metal datatype
# ---------------------------------------------------------------------------
"""Copy every pin shape (datatype 16) of the routing layers to datatype 20."""

import argparse
import sys

import klayout.db as kdb

# sky130 li1 and met1 to met5
ROUTING_LAYERS = (67, 68, 69, 70, 71, 72)
PIN_DATATYPE   = 16
DRAWN_DATATYPE = 20

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

layout = kdb.Layout()
layout.read(arguments.input)
top = layout.top_cell()
if top is None:
    sys.exit(f"gds_pins.py: {arguments.input} has no single top cell")

copied = 0
for layer in ROUTING_LAYERS:
    pin = layout.find_layer(layer, PIN_DATATYPE)
    if pin is None:
        continue
    drawn = layout.layer(layer, DRAWN_DATATYPE)
    for shape in top.shapes(pin).each():
        top.shapes(drawn).insert(shape)
        copied += 1

if copied == 0:
    sys.exit(f"gds_pins.py: no pin shapes in the top cell of {arguments.input}")

layout.write(arguments.output)
print(f"gds_pins.py: {copied} pin shapes copied to datatype {DRAWN_DATATYPE} in {top.name}")
