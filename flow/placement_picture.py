#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# placement_picture.py : placed cells coloured by unit, drawn by KLayout
# ---------------------------------------------------------------------------
"""Draw the outline, the macros and every placed cell, coloured by its unit,
with a legend of the units in the notch."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lefs  # noqa: E402

UNITS = (
    ("lane receive and deskew", r"u_lane_", 0xE6194B),
    ("echo detector", r"u_echo_detect", 0xF58231),
    ("fit engine 0", r"u_fit_engine\\?\[0", 0x3CB44B),
    ("fit engine 1", r"u_fit_engine\\?\[1", 0x4363D8),
    ("fit engine 2", r"u_fit_engine\\?\[2", 0x911EB4),
    ("fit engine 3", r"u_fit_engine\\?\[3", 0x42D4F4),
    ("fit engine 4", r"u_fit_engine\\?\[4", 0xBFEF45),
    ("collector", r"u_fit_collect", 0xFABED4),
    ("angle merge", r"u_angle_merge", 0xFFE119),
    ("motion compensator", r"u_motion_comp", 0xF032E6),
    ("register bank", r"u_reg_bank", 0xDCBEFF),
    ("point output", r"u_point_out", 0xAAFFC3),
    ("spare islands", r"spare_", 0xFFFFFF),
)
OTHER = 0x2A2A2A
MACRO = 0xC8C8C8
OUTLINE = 0xFFFFFF


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    masters = read_lefs(args.lefs)
    die, components, _, _, _, _ = read_def(args.def_file, masters)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("waxwing")
    # Registers keep their unit's name through synthesis, gates do not, so
    # the colours show where each unit's registers stand.
    layers = {}
    for index, (label, _, _) in enumerate(UNITS):
        layers[label] = layout.layer(index + 10, 0)
    layers["other"] = layout.layer(1, 0)
    layers["macro"] = layout.layer(2, 0)
    layers["outline"] = layout.layer(3, 0)

    def box(x1, y1, x2, y2):
        return db.DBox(x1, y1, x2, y2)

    width, height = die.x2 - die.x1, die.y2 - die.y1
    corners = [(0, 0), (width, 0), (width, height / 2), (width / 2, height / 2), (width / 2, height), (0, height), (0, 0)]
    top.shapes(layers["outline"]).insert(db.DPath([db.DPoint(x, y) for x, y in corners], 6.0))

    patterns = [(label, re.compile(pattern)) for label, pattern, _ in UNITS]
    for name, part in components.items():
        if part["box"] is None:
            continue
        shape = box(part["box"].x1, part["box"].y1, part["box"].x2, part["box"].y2)
        master = masters.get(part["master"], {})
        if master.get("class") == "BLOCK":
            top.shapes(layers["macro"]).insert(shape)
            continue
        if "tap" in part["master"]:
            continue
        label = next((label for label, pattern in patterns if pattern.match(name)), "other")
        # Cells are drawn 2 um wide at least, so that single cells show, and
        # spares 12 um, so that each island shows as a dot.
        least = 12.0 if label == "spare islands" else 2.0
        grow = max(0.0, (least - (shape.right - shape.left)) / 2)
        top.shapes(layers[label]).insert(shape.enlarged(grow, least / 2 if label == "spare islands" else 1.0))

    # Legend in the notch, one swatch and name for each unit drawn
    layers["legend"] = layout.layer(4, 0)
    drawn = [label for label, _, _ in UNITS if top.shapes(layers[label]).size()]
    step = min(110.0, (height / 2 - 80.0) / max(1, len(drawn)))
    for row, label in enumerate(drawn):
        x = width / 2 + 80.0
        y = height - 80.0 - (row + 1) * step
        top.shapes(layers[label]).insert(box(x, y, x + 0.7 * step, y + 0.7 * step))
        text = db.DText(label, db.DTrans(db.DVector(x + step, y + 0.1 * step)))
        text.size = 0.55 * step
        top.shapes(layers["legend"]).insert(text)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", str(0.55 * step))
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    colours = {label: colour for label, _, colour in UNITS}
    colours.update(other=OTHER, macro=MACRO, outline=OUTLINE, legend=OUTLINE)
    # A later layer in the list is drawn over the earlier ones.
    for label in ["outline", "other", "macro"] + [label for label, _, _ in UNITS] + ["legend"]:
        layer = layers[label]
        info = layout.get_info(layer)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = colours[label]
        properties.frame_color = colours[label]
        properties.dither_pattern = 5 if label == "macro" else 0
        view.insert_layer(view.end_layers(), properties)

    view.zoom_box(db.DBox(-20, -20, width + 20, height + 20))
    view.save_image(args.png, args.width, int(args.width * (height + 40) / (width + 40)))

    counts = {}
    for label, layer in layers.items():
        if label == "legend":
            continue
        counts[label] = top.shapes(layer).size()
    print(" ".join(f"{label.replace(' ', '_')}={count}" for label, count in counts.items() if count))


if __name__ == "__main__":
    main()
