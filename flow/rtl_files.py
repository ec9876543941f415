#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# rtl_files.py : the RTL files for synthesis, in reading order
# ---------------------------------------------------------------------------
"""Print design.json's file list once it holds the top, else rtl/*.sv with packages first."""

import glob
import json
import os

with open("design.json") as handle:
    design = json.load(handle)
files = design.get("files", [])
top = design.get("top", "waxwing")

if f"rtl/{top}.sv" not in files:
    files = sorted(glob.glob("rtl/*.sv"), key=lambda name: (not name.endswith("_pkg.sv"), name))

missing = [name for name in files if not os.path.exists(name)]
if missing:
    raise SystemExit(f"rtl_files.py: missing {' '.join(missing)}")
print(" ".join(files))
