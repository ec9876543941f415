#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_netlist.py : hand-off netlist against the flow's final netlist
# ---------------------------------------------------------------------------
"""Check that the netlist written from the database is the flow's final one.

Both must have the same ports, and every instance of the flow's netlist must
stand in the hand-off netlist with the same cell. The hand-off netlist may
add only antenna diodes, which the flow's netlist leaves out.
"""

import argparse
import re
import sys

DIODE = "sky130_fd_sc_hd__diode_2"
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\(", re.M)


def read(path):
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"handoff_netlist.py: no module in {path}")
    ports = set(header.group(1).replace("\n", " ").replace(",", " ").split())
    instances = {}
    for cell, name in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances[name] = cell
    return ports, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="written from the database")
    parser.add_argument("--flow", required=True, help="the flow's final netlist")
    args = parser.parse_args()

    ports, instances = read(args.netlist)
    flow_ports, flow_instances = read(args.flow)
    faults = []
    if ports != flow_ports:
        faults.append(f"ports differ: {sorted(ports ^ flow_ports)[:5]}")
    for name, cell in flow_instances.items():
        if instances.get(name) != cell:
            faults.append(f"{name} is {instances.get(name, 'missing')}, {cell} in the flow's netlist")
    added = [name for name in instances if name not in flow_instances]
    faults += [f"{name} ({instances[name]}) only in the hand-off netlist" for name in added
               if instances[name] != DIODE]
    if faults:
        print(f"handoff_netlist.py: {len(faults)} differences, the first: {'; '.join(faults[:3])}")
        sys.exit(1)
    print(f"handoff_netlist.py: {len(flow_instances)} instances as in the flow's netlist, "
          f"and {len(added)} antenna diodes")


if __name__ == "__main__":
    main()
