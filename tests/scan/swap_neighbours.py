#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# swap_neighbours.py : netlist copy with two chain neighbours' scan inputs swapped
# ---------------------------------------------------------------------------
"""Write a copy of a netlist in which two neighbouring registers of one chain
have their scan data inputs swapped.

The first register of the pair then reads its own output and drops out of
the chain, so the chain is one register shorter than the flow's report.
"""

import argparse
import re
import sys


def scan_input(text, instance):
    """Span of the net in the instance's .SCD( ) connection."""
    header = re.compile(r"(?m)^\s*\S+\s+(?:\\%s |%s)\s*\(" % (re.escape(instance), re.escape(instance)))
    found = header.search(text)
    if not found:
        raise ValueError("instance %s is not in the netlist" % instance)
    end = text.index(";", found.end())
    pin = re.compile(r"\.SCD\(\s*").search(text, found.end(), end)
    if not pin:
        raise ValueError("instance %s has no SCD connection" % instance)
    close = text.index(")", pin.end())
    return pin.end(), close


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the flow's scan_chains.tsv")
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # A pair of registers a third of the way along the chain
    members = []
    with open(arguments.chains) as handle:
        handle.readline()
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if int(fields[0]) == arguments.chain:
                members.append(fields[2].replace("\\", ""))
    if len(members) < 6:
        raise ValueError("chain %d has %d members" % (arguments.chain, len(members)))
    position = len(members) // 3
    while any(name.startswith("u_scan_lockup_") for name in members[position:position + 2]):
        position += 1
    first, second = members[position], members[position + 1]

    with open(arguments.netlist) as handle:
        text = handle.read()
    spans = sorted([scan_input(text, first), scan_input(text, second)])
    nets = [text[start:end] for start, end in spans]
    (first_start, first_end), (second_start, second_end) = spans
    text = (text[:first_start] + nets[1] + text[first_end:second_start] + nets[0] + text[second_end:])
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print("swapped the scan inputs of chain %d positions %d and %d: %s and %s" % (
        arguments.chain, position, position + 1, first, second))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print("swap_neighbours.py: %s" % error)
        sys.exit(2)
