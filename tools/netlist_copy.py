#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# netlist_copy.py : netlist copy for the equivalence check
# ---------------------------------------------------------------------------
"""Copy a flat netlist, turning the named output ports into internal wires and,
for the check's bad case, swapping the first instance of one cell for another."""

import argparse
import re
import sys


def drop_ports(text, ports):
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("netlist_copy.py: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"netlist_copy.py: no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The port stays as a wire, so the cells that drove it keep their load.
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
        if count != 1:
            sys.exit(f"netlist_copy.py: no output declaration of {port}")
    return text


# Output pins of the kit's cells and of the SRAM macros
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT", "dout0", "dout1"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$]+(?:\[\d+\])?)\s*=\s*(.*?);", re.M)


def nearest_instance(text, cell, outputs):
    """The instance of cell with the fewest cells between it and an output port."""
    drivers = {}
    inputs = {}
    masters = {}
    for match in INSTANCE.finditer(text):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        masters[name] = master
        inputs[name] = []
        for pin, nets in PIN.findall(pins):
            for net in NET.findall(nets):
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    inputs[name].append(net)

    # An assign counts as a buffer.
    for number, (target, source) in enumerate(ASSIGN.findall(text)):
        name = f"assign {number}"
        masters[name] = "assign"
        inputs[name] = NET.findall(source)
        drivers[target.strip()] = name

    pattern = re.compile(rf"\S*__{re.escape(cell)}_\d+$")
    level = sorted({drivers[net] for net in drivers if net.split("[")[0] in outputs})
    seen = set(level)
    while level:
        found = sorted(name for name in level if pattern.match(masters[name]))
        if found:
            return found[0], masters[found[0]]
        following = set()
        for name in level:
            following.update(drivers[net] for net in inputs[name] if net in drivers)
        level = sorted(following - seen)
        seen.update(level)
    sys.exit(f"netlist_copy.py: no instance of {cell} reaches an output port")


def swap_cell(text, old, new):
    header = re.search(r"module\s+\S+\s*\(", text)
    outputs = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;", text, re.M))
    name, master = nearest_instance(text[header.end():], old, outputs)

    # Drive strength and pins stay, so the two cells must share pin names.
    replacement = master.replace(f"__{old}_", f"__{new}_")
    instance = re.compile(rf"^(\s*){re.escape(master)}(\s+){re.escape(name)}(\s*\()", re.M)
    text, count = instance.subn(lambda match: match.group(1) + replacement + match.group(2) + name
                                + match.group(3), text, count=1)
    if count != 1:
        sys.exit(f"netlist_copy.py: {name} not found again")
    print(f"netlist_copy.py: {name} {master} -> {replacement}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
    parser.add_argument("--swap", nargs=2, metavar=("OLD", "NEW"),
                        help="cell names without kit prefix and drive, such as and2 or2")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    if args.remove_port:
        text = drop_ports(text, args.remove_port)
    if args.swap:
        text = swap_cell(text, *args.swap)

    with open(args.copy, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
