#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cell_count.py : cells, registers and area of one synthesis
# ---------------------------------------------------------------------------
"""Read a synthesis folder's cell usage and print one line of counts."""

import argparse
import os
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    cells = macros = flops = 0
    cell_area = macro_area = 0.0
    with open(os.path.join(args.folder, "cell_usage.txt")) as handle:
        for line in handle:
            match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
            if not match:
                continue
            count, area, name = int(match.group(1)), float(match.group(2)), match.group(3)
            if name == "cells":
                continue
            if name.startswith("sky130_sram_"):
                macros += count
                macro_area += area
            else:
                cells += count
                cell_area += area
                if re.match(r"sky130_fd_sc_hd__(s?e?df|sdf)", name):
                    flops += count

    line = (f"{args.label or args.folder}: {cells} standard cells ({flops} flip-flops), {macros} macros, "
            f"cell area {cell_area / 1e6:.3f} mm2, macro area {macro_area / 1e6:.3f} mm2")
    with open(os.path.join(args.folder, "counts.txt"), "w") as handle:
        handle.write(line + "\n")
    print(line)


if __name__ == "__main__":
    main()
