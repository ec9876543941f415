#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# utilization_case.py : an L at 50% and the same with an inflated cell
# ---------------------------------------------------------------------------
"""Write good.def, bad.def and inflated.lef into the output folder.

Both DEFs have the outline's die, the twelve SRAMs, taps, fill and enough
scan flip-flops for 50% of the L. The fill would take the figure over 56% if
it were counted. bad.def adds one buffer whose LEF copy is grown to 1 mm
square, which takes the figure over the limit.
"""

import argparse
import os
import re

UNITS = 1000
TARGET = 0.50
FILL_SHARE = 0.10
MACROS = (["sky130_sram_2kbyte_1rw1r_32x512_8"] * 8 + ["sky130_sram_1kbyte_1rw1r_32x256_8"] * 4)
CELL = "sky130_fd_sc_hd__sdfxtp_1"
TAP = "sky130_fd_sc_hd__tapvpwrvgnd_1"
FILL = "sky130_fd_sc_hd__fill_8"
TAPS = 2000
INFLATED = "inflated_buf_1"
INFLATED_SIZE = 1000.0


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return sizes


def inflated_lef(cells_lef):
    with open(cells_lef) as handle:
        text = handle.read()
    body = re.search(r"^MACRO\s+sky130_fd_sc_hd__buf_1\b.*?^END\s+sky130_fd_sc_hd__buf_1", text, re.S | re.M).group(0)
    body = body.replace("sky130_fd_sc_hd__buf_1", INFLATED)
    body = re.sub(r"SIZE\s+[\d.]+\s+BY\s+[\d.]+", f"SIZE {INFLATED_SIZE:.2f} BY {INFLATED_SIZE:.2f}", body)
    return body + "\n\nEND LIBRARY\n"


def write_def(path, die, components):
    lines = [
        "VERSION 5.8 ;",
        "DIVIDERCHAR \"/\" ;",
        "BUSBITCHARS \"[]\" ;",
        "DESIGN waxwing ;",
        f"UNITS DISTANCE MICRONS {UNITS} ;",
        f"DIEAREA ( {round(die[0] * UNITS)} {round(die[1] * UNITS)} ) ( {round(die[2] * UNITS)} {round(die[3] * UNITS)} ) ;",
        f"COMPONENTS {len(components)} ;",
    ]
    lines += [f"    - {name} {master} + PLACED ( 0 0 ) N ;" for name, master in components]
    lines += ["END COMPONENTS", "END DESIGN", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lefs)
    with open(args.outline) as handle:
        die = [float(value) for value in re.search(r"DIE_AREA\s*=\s*(.*)", handle.read()).group(1).split()]
    width, height = die[2] - die[0], die[3] - die[1]
    l_area = 0.75 * width * height

    components = [(f"u_macro_{index}", master) for index, master in enumerate(MACROS)]
    components += [(f"tap_{index}", TAP) for index in range(TAPS)]
    used = sum(sizes[master] for _, master in components)
    cells = round((TARGET * l_area - used) / sizes[CELL])
    components += [(f"u_flop_{index}", CELL) for index in range(cells)]
    fills = round(FILL_SHARE * l_area / sizes[FILL])
    components += [(f"FILLER_{index}", FILL) for index in range(fills)]

    os.makedirs(args.out, exist_ok=True)
    cells_lef = next(path for path in args.lefs if "sky130_fd_sc_hd_merged" in path)
    with open(os.path.join(args.out, "inflated.lef"), "w") as handle:
        handle.write(inflated_lef(cells_lef))
    write_def(os.path.join(args.out, "good.def"), die, components)
    write_def(os.path.join(args.out, "bad.def"), die, components + [("u_inflated", INFLATED)])


if __name__ == "__main__":
    main()
