#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bench_files.py : file list and runs of the top-level bench
# ---------------------------------------------------------------------------
"""Write the simulator's arguments and the bench's runs from design.json.

The kit's SRAM models print every access unless VERBOSE is 0, so the list
names copies with VERBOSE 0, written into the output folder.
"""

import argparse
import json
import os
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    root = os.path.dirname(os.path.abspath(args.design))
    os.makedirs(os.path.join(args.out, "models"), exist_ok=True)

    # Kit models
    kit = os.path.join(args.pdk_root, "sky130A", "libs.ref")
    cells = os.path.join(kit, "sky130_fd_sc_hd", "verilog")
    lines = ["--top " + bench["top"], "--timescale " + bench.get("timescale", "1ns/1ps"),
             "+define+FUNCTIONAL", "+define+UNIT_DELAY=",
             "-v " + os.path.join(cells, "primitives.v"),
             "-v " + os.path.join(cells, "sky130_fd_sc_hd.v")]
    for macro in design["macros"]:
        source = os.path.join(kit, "sky130_sram_macros", "verilog", macro + ".v")
        copy = os.path.join(os.path.abspath(args.out), "models", macro + ".v")
        with open(source) as handle:
            text = handle.read()
        text, count = re.subn(r"parameter\s+VERBOSE\s*=\s*\d+", "parameter VERBOSE = 0", text)
        if count != 1:
            raise SystemExit(f"{source}: no single VERBOSE parameter to quiet")
        with open(copy, "w") as handle:
            handle.write(text)
        lines.append("-v " + copy)

    # Design, then bench
    for name in design["inc"] + bench["inc"]:
        lines.append("+incdir+" + os.path.join(root, name))
    for name in design["files"] + bench["files"]:
        lines.append(os.path.join(root, name))
    with open(os.path.join(args.out, "bench.f"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # One line per run: its name, then its plusargs with the first clock's period
    period = design["clocks"][0]["period_ns"]
    with open(os.path.join(args.out, "runs.txt"), "w") as handle:
        for plusargs in bench["plusargs"]:
            name = ",".join(word.lstrip("+") for word in plusargs.split())
            handle.write(f"{name} {plusargs} +period_ns={period:g}\n")


if __name__ == "__main__":
    main()
