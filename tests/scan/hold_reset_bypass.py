#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# hold_reset_bypass.py : netlist copy with one reset bypass held functional
# ---------------------------------------------------------------------------
"""Write a copy of a netlist in which one reset bypass mux has its select
tied low, the value it has with scan_mode low.

The mux then passes its synchronizer's output in mode shift as well, so the
pattern bits that the synchronizer's register carries reach the reset pins
behind the mux during the shift.
"""

import argparse
import re
import sys

# The synchronizer's register of this mux comes ahead of the register that it
# resets in chain 1. Where the reset register comes first, its unknown start
# state runs round to the synchronizer, and the net stays unknown without moving.
BYPASS = "u_lane_rx[1].u_rx.u_overflow_reset_sync.u_bypass_mux"
FUNCTIONAL = "1'b0"


def select_input(text, instance):
    """Span of the net in the instance's .S( ) connection, and its master."""
    header = re.compile(r"(?m)^\s*(\S+)\s+(?:\\%s |%s)\s*\(" % (re.escape(instance), re.escape(instance)))
    found = header.search(text)
    if not found:
        raise ValueError("instance %s is not in the netlist" % instance)
    master = found.group(1)
    if not re.fullmatch(r"sky130_fd_sc_hd__mux2_\d+", master):
        raise ValueError("instance %s is a %s, not a mux2" % (instance, master))
    end = text.index(";", found.end())
    pin = re.compile(r"\.S\(\s*").search(text, found.end(), end)
    if not pin:
        raise ValueError("instance %s has no S connection" % instance)
    close = text.index(")", pin.end())
    return pin.end(), close, master


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bypass", default=BYPASS, help="the reset bypass mux to hold")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    start, end, master = select_input(text, arguments.bypass)
    net = text[start:end].strip()
    if net == FUNCTIONAL:
        raise ValueError("the select of %s is already %s" % (arguments.bypass, FUNCTIONAL))

    text = text[:start] + FUNCTIONAL + text[end:]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print("held the select of %s (%s) at %s in place of %s" % (arguments.bypass, master, FUNCTIONAL, net))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print("hold_reset_bypass.py: %s" % error)
        sys.exit(2)
