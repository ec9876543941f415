#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run.py : the floorplan check must refuse the faulty case
# ---------------------------------------------------------------------------
"""Run flow/check_floorplan.py on bad.def and compare the failed checks.

The case passes only if the check exits with 1 and fails exactly the checks
that the case's faults break, and no other.
"""

import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
EXPECTED = {
    "keepout.notch_cells",
    "keepout.notch_layers",
    "macros.orientation",
    "macros.outline",
    "macros.rows",
    "pins.sides",
    "scan.flops",
    "scan.enable",
    "scan.chains",
    "scan.chain_order",
    "routing.wires",
}


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    platform = os.path.join(flow_home, "platforms", "sky130hd", "lef")
    srams = os.path.join(pdk_root, "sky130A", "libs.ref", "sky130_sram_macros", "lef")
    lefs = [
        os.path.join(platform, "sky130_fd_sc_hd.tlef"),
        os.path.join(platform, "sky130_fd_sc_hd_merged.lef"),
        os.path.join(srams, "sky130_sram_2kbyte_1rw1r_32x512_8.lef"),
        os.path.join(srams, "sky130_sram_1kbyte_1rw1r_32x256_8.lef"),
    ]
    command = [
        sys.executable, os.path.join(ROOT, "flow", "check_floorplan.py"),
        "--def", os.path.join(HERE, "bad.def"),
        "--lefs", *lefs,
        "--config", os.path.join(ROOT, "flow", "config.mk"),
        "--outline", os.path.join(HERE, "outline.mk"),
        "--pdn", os.path.join(ROOT, "flow", "pdn.tcl"),
    ]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, end="")
    failed = set(re.findall(r"^FAIL\s+(\S+)", result.stdout, re.M))

    faults = []
    if result.returncode != 1:
        faults.append(f"exit code {result.returncode}, expected 1")
    if failed - EXPECTED:
        faults.append(f"failed too: {' '.join(sorted(failed - EXPECTED))}")
    if EXPECTED - failed:
        faults.append(f"not failed: {' '.join(sorted(EXPECTED - failed))}")
    if faults:
        print("floorplan_bad: " + "; ".join(faults))
        print("0 passed, 1 failed")
        sys.exit(1)
    print("floorplan_bad: every fault was found")
    print("1 passed, 0 failed")


if __name__ == "__main__":
    main()
