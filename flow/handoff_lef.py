#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_lef.py : block abstract with the L's obstructions and feed pins
# ---------------------------------------------------------------------------
"""Rewrite the router's abstract of the block for the integrator.

The signal pins stay as the router wrote them. Each supply pin becomes the
met5 strap ends at the feed points of the IR analysis, and the rest of each
strap an obstruction. li1 to met4 are obstructed over the L, clear of the
signal pins by the layer's wide-metal spacing, and the notch (the northeast
quarter) holds no shape at all, so that the link PHY can use it.
"""

import argparse
import os
import re
import sys
import tomllib

import klayout.db as kdb

DBU = 1000
OBSTRUCTED = ("li1", "met1", "met2", "met3", "met4")
# Spacing between an obstruction and a signal pin, as in the notch's
# obstructions of the floorplan (um)
PIN_GAP = {"li1": 0.17, "met1": 0.28, "met2": 0.28, "met3": 0.40, "met4": 0.40}
STRAP_LAYER = "met5"
FEED_LENGTH = 10.0     # um of strap from the outline that forms a supply pin
FEED_REACH = 1.5       # um from a feed point to the strap end it stands for


def box(x1, y1, x2, y2):
    return kdb.Box(round(x1 * DBU), round(y1 * DBU), round(x2 * DBU), round(y2 * DBU))


def rect_text(item):
    return (f"        RECT  {item.left / DBU:.3f} {item.bottom / DBU:.3f} "
            f"{item.right / DBU:.3f} {item.top / DBU:.3f} ;")


def rectangles(region):
    return sorted((polygon.bbox() for polygon in region.decompose_trapezoids_to_region().each()),
                  key=lambda item: (item.bottom, item.left))


def parse_pins(text):
    """Each PIN block's text, direction, use and shapes by layer."""
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        use = re.search(r"USE (\w+)", body)
        shapes = {}
        for port in re.findall(r"PORT\n(.*?)END", body, re.S):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.setdefault(layer, []).append(box(*map(float, words[1:5])))
        pins.append({"name": name, "text": match.group(0), "use": use.group(1) if use else "SIGNAL",
                     "shapes": shapes})
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--abstract", required=True, help="the router's abstract")
    parser.add_argument("--sources", required=True, help="power_sources.toml of the IR analysis")
    parser.add_argument("--output", required=True)
    parser.add_argument("--header", action="append", default=[], help="comment line after the banner")
    args = parser.parse_args()

    with open(args.abstract) as handle:
        text = handle.read()
    with open(args.sources, "rb") as handle:
        feeds = tomllib.load(handle)["power"]["sources"]

    macro = re.search(r"^MACRO (\S+)\n", text, re.M).group(1)
    width, height = map(float, re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
    corner_x, corner_y = width / 2, height / 2
    outline = kdb.Region(box(0, 0, width, height)) - kdb.Region(box(corner_x, corner_y, width, height))

    pins = parse_pins(text)
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    supplies = {pin["name"]: pin for pin in pins if pin["use"] in ("POWER", "GROUND")}
    if set(supplies) != set(feeds):
        sys.exit(f"handoff_lef.py: supply pins {sorted(supplies)} but feed points for {sorted(feeds)}")

    # Each signal pin must touch one edge of the L and lie outside the notch.
    edges = {"west": box(0, 0, 0, height), "south": box(0, 0, width, 0),
             "east": box(width, 0, width, corner_y), "north": box(0, height, corner_x, height),
             "notch west": box(corner_x, corner_y, corner_x, height),
             "notch south": box(corner_x, corner_y, width, corner_y)}
    notch = kdb.Region(box(corner_x, corner_y, width, height))
    sides = {}
    for pin in signals:
        shapes = kdb.Region()
        for layer, items in pin["shapes"].items():
            for item in items:
                shapes.insert(item)
                if not (kdb.Region(item) & notch).is_empty():
                    sys.exit(f"handoff_lef.py: pin {pin['name']} has a shape on {layer} in the notch")
        touched = [side for side, edge in edges.items() if shapes.interacting(kdb.Region(edge.enlarged(1))).count()]
        if not touched:
            sys.exit(f"handoff_lef.py: pin {pin['name']} touches no edge of the L")
        sides.setdefault(touched[0], []).append(pin["name"])
    print("handoff_lef.py: signal pins by edge: " + ", ".join(f"{side} {len(names)}" for side, names in sides.items()))

    # Supply pins at the strap ends
    supply_text = []
    strap_obstruction = kdb.Region()
    for name in sorted(supplies):
        straps = kdb.Region()
        for shape in supplies[name]["shapes"].get(STRAP_LAYER, []):
            straps.insert(shape)
        straps.merge()
        ends = kdb.Region()
        for layer, x, y in feeds[name]:
            if layer != STRAP_LAYER:
                sys.exit(f"handoff_lef.py: feed point of {name} on {layer}, not on {STRAP_LAYER}")
            point = kdb.Region(box(x - 0.001, y - 0.001, x + 0.001, y + 0.001))
            strap = [piece.bbox() for piece in straps.interacting(point).each()]
            if len(strap) != 1:
                sys.exit(f"handoff_lef.py: feed point {x}, {y} of {name} meets {len(strap)} straps")
            strap = strap[0]
            if abs(x - strap.left / DBU) <= FEED_REACH:
                end = box(strap.left / DBU, strap.bottom / DBU,
                          min(strap.left / DBU + FEED_LENGTH, strap.right / DBU), strap.top / DBU)
            elif abs(x - strap.right / DBU) <= FEED_REACH:
                end = box(max(strap.right / DBU - FEED_LENGTH, strap.left / DBU), strap.bottom / DBU,
                          strap.right / DBU, strap.top / DBU)
            else:
                sys.exit(f"handoff_lef.py: feed point {x}, {y} of {name} lies at no strap end")
            ends.insert(end)
        strap_obstruction += straps - ends
        use = supplies[name]["use"]
        supply_text += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                        f"      LAYER {STRAP_LAYER} ;"]
        supply_text += [rect_text(item) for item in rectangles(ends)]
        supply_text += ["    END", f"  END {name}"]
        print(f"handoff_lef.py: {name} on {len(feeds[name])} strap ends")

    # Obstructions
    obstruction_text = ["  OBS"]
    for layer in OBSTRUCTED:
        gap = round(PIN_GAP[layer] * DBU)
        keep_out = kdb.Region()
        for pin in signals:
            for shape in pin["shapes"].get(layer, []):
                keep_out.insert(shape)
        region = outline - keep_out.sized(gap)
        obstruction_text.append(f"    LAYER {layer} ;")
        obstruction_text += [rect_text(item).replace("        ", "      ", 1) for item in rectangles(region)]
    obstruction_text.append(f"    LAYER {STRAP_LAYER} ;")
    obstruction_text += [rect_text(item).replace("        ", "      ", 1) for item in rectangles(strap_obstruction)]
    obstruction_text.append("  END")

    rule = "# " + "-" * 75
    name = args.output.rsplit("/", 1)[-1]
    out = [rule, f"# {name} : abstract of the routed block {macro}", rule]
    out += [f"# {line}".rstrip() for line in args.header]
    out += ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "", "UNITS",
            f"  DATABASE MICRONS {DBU} ;", "END UNITS", "", f"MACRO {macro}", "  CLASS BLOCK ;",
            "  ORIGIN 0 0 ;", f"  FOREIGN {macro} 0 0 ;", f"  SIZE {width:.3f} BY {height:.3f} ;",
            ]
    out += [pin["text"].rstrip("\n") for pin in signals]
    out += supply_text + obstruction_text + [f"END {macro}", "", "END LIBRARY"]
    with open(args.output + ".new", "w") as handle:
        handle.write("\n".join(out) + "\n")
    os.replace(args.output + ".new", args.output)
    print(f"handoff_lef.py: {len(signals)} signal pins, {len(supplies)} supply pins, "
          f"obstructions on {', '.join(OBSTRUCTED)} over the L and on the {STRAP_LAYER} straps")


if __name__ == "__main__":
    main()
