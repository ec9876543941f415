#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_gds.py : final GDS checked for pin labels, then copied
# ---------------------------------------------------------------------------
"""Check that the final GDS labels every pin of the routed DEF, then copy it.

Each DEF pin must have a text of its name on its layer's label datatype,
standing on a pin shape (datatype 16) that is also drawn metal (datatype 20),
and each SRAM must be merged as a cell with shapes of its own.
"""

import argparse
import re
import shutil
import sys

import klayout.db as kdb

LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
LABEL, PIN, DRAWN = 5, 16, 20


def def_pins(path):
    """{name: layer} of the DEF's PINS section, supplies included."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"handoff_gds.py: no PINS section in {path}")
    pins = {}
    for body in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", body)
        layer = re.search(r"\+\s+LAYER\s+(\w+)", body)
        if name and layer:
            pins.setdefault(name.group(1).replace("\\", ""), layer.group(1))
    components = set(re.findall(r"^\s*-\s+\S+\s+(sky130_sram_\w+)", text, re.M))
    return pins, components


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    pins, macros = def_pins(args.def_file)
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    labels = {}
    for name, number in LAYERS.items():
        index = layout.find_layer(number, LABEL)
        if index is None:
            continue
        pin_shapes = kdb.Region(top.shapes(layout.layer(number, PIN)))
        drawn = kdb.Region(top.shapes(layout.layer(number, DRAWN))).interacting(pin_shapes)
        undrawn = pin_shapes - drawn
        for shape in top.shapes(index).each():
            if not shape.is_text():
                continue
            spot = kdb.Region(kdb.Box(shape.text_pos.x - 1, shape.text_pos.y - 1,
                                      shape.text_pos.x + 1, shape.text_pos.y + 1))
            under = pin_shapes.interacting(spot)
            if not under.is_empty() and under.overlapping(undrawn).is_empty():
                labels.setdefault(shape.text_string, set()).add(name)

    faults = [f"{name} on {layer}" for name, layer in sorted(pins.items()) if layer not in labels.get(name, ())]
    for macro in sorted(macros):
        cell = layout.cell(macro)
        if cell is None or cell.bbox().empty():
            faults.append(f"SRAM {macro} not merged")
    if faults:
        print(f"handoff_gds.py: {len(faults)} pins or macros unlabelled or missing, the first: {', '.join(faults[:5])}")
        sys.exit(1)

    shutil.copyfile(args.gds, args.output + ".new")
    shutil.move(args.output + ".new", args.output)
    print(f"handoff_gds.py: {len(pins)} pins labelled on pin shapes drawn as metal, {len(macros)} SRAM cells merged")


if __name__ == "__main__":
    main()
