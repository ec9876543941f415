#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# macro_views.py : run-time SRAM Liberty and LEF copies for the flow
# ---------------------------------------------------------------------------
"""Write the flow's copies of the SRAM views into an output folder.

The Liberty copy drops the 0.04 ns max_transition of the address and mask
pins, which no cell meets and which stops repair at the slow corner. The SDC's
own max transition holds those pins instead. The LEF copy gives every input
pin an ANTENNAGATEAREA, so that the router protects the nets into the macro.
"""

import argparse
import os
import re
import sys

MACROS = (
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
)
GATE_AREA = "0.06"


def strip_liberty(text):
    kept = []
    dropped = 0
    for line in text.splitlines(keepends=True):
        if re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line):
            dropped += 1
            continue
        kept.append(line)
    return "".join(kept), dropped


def add_antenna(text):
    lines = text.splitlines(keepends=True)
    result = []
    added = 0
    for line in lines:
        result.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"(\s*)", line).group(1)
            result.append(f"{indent}ANTENNAGATEAREA {GATE_AREA} ;\n")
            added += 1
    return "".join(result), added


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    source = os.path.join(args.pdk_root, "sky130A", "libs.ref", "sky130_sram_macros")
    os.makedirs(args.out, exist_ok=True)

    for macro in MACROS:
        liberty = os.path.join(source, "lib", f"{macro}_TT_1p8V_25C.lib")
        with open(liberty) as handle:
            text, dropped = strip_liberty(handle.read())
        if dropped == 0:
            sys.exit(f"{liberty}: no 0.04 ns max_transition found")
        with open(os.path.join(args.out, f"{macro}_TT_1p8V_25C.lib"), "w") as handle:
            handle.write(text)

        lef = os.path.join(source, "lef", f"{macro}.lef")
        with open(lef) as handle:
            text, added = add_antenna(handle.read())
        if added == 0:
            sys.exit(f"{lef}: no input pin found")
        with open(os.path.join(args.out, f"{macro}.lef"), "w") as handle:
            handle.write(text)

        print(f"{macro}: {dropped} slew limits dropped, {added} input pins given a gate area")


if __name__ == "__main__":
    main()
