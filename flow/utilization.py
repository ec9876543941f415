#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# utilization.py : cells, taps and macros over the L's area
# ---------------------------------------------------------------------------
"""Write the utilization figures of a DEF as rows of key, value and limit.

The L is the die box less its northeast quarter, the notch. Standard cells
count by their LEF size and exclude fill (class CORE SPACER) and decap cells,
taps are class CORE WELLTAP, and macros class BLOCK.
"""

import argparse
import re
import sys

from check_floorplan import read_lefs, read_make_variables, section

UTILIZATION_PCT = 56.0
DIE_TOLERANCE = 0.01          # um between the DEF's die and outline.mk


def read_classes(paths):
    """LEF class of each master, both words (CORE WELLTAP, CORE SPACER)."""
    classes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            kind = re.search(r"^\s*CLASS\s+([\w ]+?)\s*;", match.group(2), re.M)
            classes[match.group(1)] = kind.group(1) if kind else "CORE"
    return classes


def read_die_and_components(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    points = re.search(r"DIEAREA\s+(.*?);", text).group(1)
    coordinates = [float(value) / units for value in re.findall(r"-?\d+", points)]
    xs, ys = coordinates[0::2], coordinates[1::2]
    die = (min(xs), min(ys), max(xs), max(ys))
    body = section(text, "COMPONENTS")
    if not body:
        raise ValueError(f"{path}: no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", body, re.M)
    return die, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--outline", required=True, help="flow/outline.mk")
    parser.add_argument("--figures", required=True, help="output, tab-separated")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lefs)
        classes = read_classes(args.lefs)
        die, instances = read_die_and_components(args.def_file)
        outline = read_make_variables(args.outline)
        planned = [float(value) for value in outline["DIE_AREA"].split()]
    except (OSError, AttributeError, ValueError, KeyError) as error:
        print(f"utilization: cannot read the inputs: {error}")
        sys.exit(1)

    # Die against the derived outline
    if any(abs(first - second) > DIE_TOLERANCE for first, second in zip(die, planned)):
        print(f"utilization: the DEF's die {die} is not outline.mk's {tuple(planned)}")
        sys.exit(1)
    width, height = die[2] - die[0], die[3] - die[1]
    l_area = width * height - (width / 2) * (height / 2)

    # Areas by kind
    areas = {"cell": 0.0, "tap": 0.0, "macro": 0.0, "fill": 0.0}
    counts = {kind: 0 for kind in areas}
    unknown = set()
    for name in instances:
        master = masters.get(name)
        if master is None:
            unknown.add(name)
            continue
        if "decap" in name or classes[name] == "CORE SPACER":
            kind = "fill"
        elif classes[name] == "BLOCK":
            kind = "macro"
        elif classes[name] == "CORE WELLTAP":
            kind = "tap"
        else:
            kind = "cell"
        areas[kind] += master["width"] * master["height"]
        counts[kind] += 1
    if unknown:
        print(f"utilization: masters without a LEF: {' '.join(sorted(unknown)[:5])}")
        sys.exit(1)

    used = areas["cell"] + areas["tap"] + areas["macro"]
    rows = [
        ("utilization:cells", counts["cell"], "-"),
        ("utilization:cell_area_um2", f"{areas['cell']:.0f}", "-"),
        ("utilization:taps", counts["tap"], "-"),
        ("utilization:tap_area_um2", f"{areas['tap']:.0f}", "-"),
        ("utilization:macros", counts["macro"], "-"),
        ("utilization:macro_area_um2", f"{areas['macro']:.0f}", "-"),
        ("utilization:fill_and_decap_area_um2", f"{areas['fill']:.0f}", "-"),
        ("utilization:l_area_um2", f"{l_area:.0f}", "-"),
        ("utilization:pct", f"{100 * used / l_area:.2f}", f"{UTILIZATION_PCT:.1f}"),
    ]
    with open(args.figures, "w") as handle:
        for key, value, limit in rows:
            handle.write(f"{key}\t{value}\t{limit}\n")


if __name__ == "__main__":
    main()
