#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_cones.py : changed registers' input cones for a functional ECO
# ---------------------------------------------------------------------------
"""Writes the input cones of the registers that a functional ECO changes,
taken from the synthesized netlist of the changed RTL and mapped onto the
routed layout's netlist, as a Tcl list for the layout script.

The registers are named in a file, one pattern a line. Synthesis of the
changed RTL restructures logic far from the change, so registers are not
found by comparing the two netlists. Only a named register's inputs whose
cone differs from the one in the synthesized netlist of the layout's RTL
are rewired. Cone structure counts cell functions and pins down to register
outputs, ports and constants, which keep their names, with buffers passed
through. A gate of a new cone whose function and input nets equal those of a
cell already in the layout is taken from the layout instead of being copied.
"""

import argparse
import fnmatch
import hashlib
import re
import sys
from collections import defaultdict

CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}
BUFFER_CELL = re.compile(r"__(buf|clkbuf)_\d+$")
DRIVE = re.compile(r"_\d+$")


# ---------------------------------------------------------------------------
# Liberty pin directions
# ---------------------------------------------------------------------------
def read_directions(paths):
    directions = defaultdict(dict)
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = None
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', text)
                if match:
                    cell = match.group(1)
                    cell_depth = depth
                match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text)
                if match and cell:
                    pin = match.group(1)
                match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                if cell and re.match(r'(ff|latch|ff_bank|latch_bank)\s*\(', text):
                    sequential.add(cell)
                depth += text.count("{") - text.count("}")
                if cell is not None and depth <= cell_depth:
                    cell = None
                    pin = None
    return directions, sequential


# ---------------------------------------------------------------------------
# Structural Verilog
# ---------------------------------------------------------------------------
def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}), ports, and assign aliases."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    aliases = {}
    ports = set()
    for statement in text.split(";"):
        words = statement.strip()
        if not words:
            continue
        head = words.split(None, 1)[0]
        if head in ("module", "endmodule", "wire", "supply0", "supply1"):
            continue
        if head in ("input", "output", "inout"):
            body = words.split(None, 1)[1]
            body = re.sub(r"\[[^\]]*\]", "", body)
            width = re.search(r"\[(\d+):(\d+)\]", words)
            for name in body.split(","):
                name = clean(name)
                if not name:
                    continue
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.add(f"{name}[{bit}]")
                else:
                    ports.add(name)
            continue
        if head == "assign":
            left, right = words[len("assign"):].split("=", 1)
            aliases[clean(left)] = clean(right)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", words, flags=re.S)
        if not match:
            continue
        cell, name, body = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            if net.strip():
                pins[pin] = clean(net)
        instances[name] = (cell, pins)
    return instances, ports, aliases


class Netlist:
    def __init__(self, path, directions, sequential):
        self.instances, self.ports, aliases = read_netlist(path)
        self.directions = directions
        self.sequential = sequential
        self.alias = {}
        for left, right in aliases.items():
            self.alias[left] = right
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            if cell not in directions:
                raise SystemExit(f"eco_cones: no Liberty cell {cell} for {name}")
            for pin, net in pins.items():
                net = self.resolve(net)
                direction = directions[cell].get(pin)
                if direction is None:
                    raise SystemExit(f"eco_cones: {cell} has no pin {pin} ({name})")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def is_register(self, name):
        cell = self.instances[name][0]
        return cell in self.sequential

    def is_combinational(self, name):
        cell = self.instances[name][0]
        return cell in self.directions and cell not in self.sequential and not cell.startswith("sky130_sram")

    def inputs(self, name):
        cell, pins = self.instances[name]
        return [(pin, self.resolve(net)) for pin, net in sorted(pins.items())
                if self.directions[cell].get(pin) == "input"]

    def leaf(self, net):
        """The name of a cone leaf, or None for a net driven by logic."""
        if re.fullmatch(r"1'b[01]", net) or net in ("1'h0", "1'h1"):
            return "const:" + net[-1]
        if net in self.driver:
            name, pin = self.driver[net]
            if self.is_combinational(name):
                return None
            return f"cell:{name}/{pin}"
        if net in self.ports:
            return "port:" + net
        return "undriven:" + net


# ---------------------------------------------------------------------------
# Cone structure
# ---------------------------------------------------------------------------
class Signatures:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        netlist = self.netlist
        leaf = netlist.leaf(net)
        if leaf is not None:
            result = leaf
        else:
            name, pin = netlist.driver[net]
            cell = netlist.instances[name][0]
            inputs = netlist.inputs(name)
            if BUFFER_CELL.search(cell):
                result = self.net(inputs[0][1])
            else:
                parts = [f"{pin_name}={self.net(source)}" for pin_name, source in inputs]
                result = hashlib.sha1(f"{function(cell)}.{pin}({','.join(parts)})".encode()).hexdigest()
        self.memo[net] = result
        return result

    def pins(self, register):
        return {pin: self.net(net) for pin, net in self.netlist.inputs(register) if pin not in CLOCK_PINS}


def cone_gates(netlist, nets, order, seen):
    """Adds the combinational gates behind nets to order, sources first."""

    def visit(net):
        if netlist.leaf(net) is not None:
            return
        name = netlist.driver[net][0]
        if name in seen:
            return
        seen.add(name)
        for _, source in netlist.inputs(name):
            visit(source)
        order.append(name)

    for net in nets:
        visit(net)


# ---------------------------------------------------------------------------
# Layout netlist, for reuse of equal gates
# ---------------------------------------------------------------------------
def function(cell):
    return DRIVE.sub("", cell)


class Layout:
    def __init__(self, netlist):
        self.netlist = netlist
        self.by_inputs = defaultdict(list)
        for name, (cell, pins) in netlist.instances.items():
            if not netlist.is_combinational(name) or BUFFER_CELL.search(cell):
                continue
            inputs = tuple((pin, self.source(net)) for pin, net in netlist.inputs(name))
            outputs = [(pin, netlist.resolve(net)) for pin, net in pins.items()
                       if netlist.directions[cell].get(pin) == "output"]
            if len(outputs) == 1:
                self.by_inputs[(function(cell), inputs)].append((name, outputs[0][1]))

    def source(self, net):
        """The net ahead of any chain of plain buffers."""
        while net in self.netlist.driver:
            name, _ = self.netlist.driver[net]
            cell = self.netlist.instances[name][0]
            if not BUFFER_CELL.search(cell) or "clkbuf" in cell:
                break
            net = self.netlist.resolve(self.netlist.instances[name][1]["A"])
        return net

    def register_output(self, name, pin):
        if name not in self.netlist.instances:
            raise SystemExit(f"eco_cones: the layout has no cell {name}")
        net = self.netlist.instances[name][1].get(pin)
        if net is None:
            raise SystemExit(f"eco_cones: the layout's {name} has no net on {pin}")
        return self.netlist.resolve(net)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="synthesized netlist of the layout's RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="the routed layout's netlist")
    parser.add_argument("--registers", required=True, help="patterns of the changed registers")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--output", required=True, help="Tcl edit list")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions, sequential = read_directions(args.liberty)
    old = Netlist(args.old, directions, sequential)
    new = Netlist(args.new, directions, sequential)
    layout = Layout(Netlist(args.layout, directions, sequential))

    patterns = [line.split("#")[0].strip() for line in open(args.registers)]
    patterns = [pattern for pattern in patterns if pattern]
    report = open(args.report, "w")
    changed = []
    for pattern in patterns:
        names = sorted(name for name in new.instances if new.is_register(name) and fnmatch.fnmatchcase(name, pattern))
        if not names:
            report.close()
            raise SystemExit(f"eco_cones: no register of the changed RTL matches {pattern}")
        changed.extend(name for name in names if name not in changed)
    missing = [name for name in changed if name not in old.instances]
    if missing:
        report.close()
        raise SystemExit(f"eco_cones: {len(missing)} named registers are new, e.g. {missing[0]}: "
                         "an ECO of the frozen clock tree can't add registers")

    # Only the inputs whose cone changed are rewired
    old_signatures = Signatures(old)
    new_signatures = Signatures(new)
    rewired = []
    report.write(f"registers named: {len(changed)}\n")
    for register in changed:
        before = old_signatures.pins(register)
        after = new_signatures.pins(register)
        pins = sorted(pin for pin in after if before.get(pin) != after[pin])
        report.write(f"  {register}: {', '.join(pins) if pins else 'no input changed'}\n")
        if pins:
            rewired.append((register, pins))
    if not rewired:
        report.close()
        raise SystemExit("eco_cones: no input of a named register changed")

    # Every gate of the changed cones, sources first, each once
    gates = []
    seen = set()
    for register, pins in rewired:
        inputs = dict(new.inputs(register))
        cone_gates(new, [inputs[pin] for pin in pins], gates, seen)

    # New nets map onto layout nets: leaves by their cell or port, gates by
    # an equal layout gate where there is one.
    mapped = {}

    def layout_net(net):
        if net in mapped:
            return mapped[net]
        leaf = new.leaf(net)
        if leaf is None:
            raise SystemExit(f"eco_cones: net {net} is used before its gate")
        kind, _, what = leaf.partition(":")
        if kind == "cell":
            name, pin = what.rsplit("/", 1)
            result = ("net", layout.register_output(name, pin))
        elif kind == "port":
            result = ("port", what)
        elif kind == "const":
            result = ("const", what)
        else:
            raise SystemExit(f"eco_cones: cone input {net} has no driver")
        mapped[net] = result
        return result

    copied = []
    reused = 0
    for index, name in enumerate(gates):
        cell, pins = new.instances[name]
        inputs = [(pin, layout_net(net)) for pin, net in new.inputs(name)]
        output_pins = [(pin, new.resolve(net)) for pin, net in pins.items() if directions[cell].get(pin) == "output"]
        key = None
        if all(kind == "net" for _, (kind, _) in inputs) and len(output_pins) == 1:
            key = (function(cell), tuple((pin, layout.source(net)) for pin, (_, net) in inputs))
        if key in layout.by_inputs:
            existing, existing_net = layout.by_inputs[key][0]
            mapped[output_pins[0][1]] = ("net", existing_net)
            reused += 1
            continue
        instance = f"{args.prefix}_cell_{len(copied)}"
        connections = []
        for pin, (kind, what) in inputs:
            connections.append((pin, kind, what))
        for pin, net in output_pins:
            new_net = f"{args.prefix}_net_{len(copied)}_{pin}"
            mapped[net] = ("new", new_net)
            connections.append((pin, "new", new_net))
        copied.append((instance, cell, name, connections))

    report.write(f"cone gates: {len(gates)}, {reused} taken from equal gates of the layout, "
                 f"{len(copied)} copied\n")
    with open(args.output, "w") as out:
        out.write("# Generated by flow/eco_cones.py from the synthesized netlists; do not edit.\n")
        out.write("set eco_cells {\n")
        for instance, cell, source, connections in copied:
            words = " ".join(f"{{{pin} {kind} {tcl_word(what)}}}" for pin, kind, what in connections)
            out.write(f"    {{{instance} {cell} {tcl_word(source)} {{{words}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for register, pins in rewired:
            inputs = dict(new.inputs(register))
            words = []
            for pin in pins:
                kind, what = layout_net(inputs[pin])
                current = layout.netlist.resolve(layout.netlist.instances[register][1].get(pin, ""))
                words.append(f"{{{pin} {kind} {tcl_word(what)}}}")
                report.write(f"  {register}/{pin}: {current} to {kind} {what}\n")
            out.write(f"    {{{tcl_word(register)} {{{' '.join(words)}}}}}\n")
        out.write("}\n")
    for instance, cell, source, connections in copied:
        report.write(f"  copy {instance} {cell} from {source}\n")
    report.close()


if __name__ == "__main__":
    main()
