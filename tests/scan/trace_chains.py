#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# trace_chains.py : scan chains traced through a netlist
# ---------------------------------------------------------------------------
"""Follow every scan chain of a routed netlist and compare it with the
stitched chains that the layout flow reported.

Each chain is followed from scan_in[k] through scan data to output of every
register and lockup latch, and through any buffers and inverters on the
way, to scan_out[k]. The clock of each register is traced to its clock mux,
its reset or set pin to the reset ports. Every fault is printed with FAIL
and ends with exit code 1; an input that cannot be read ends with exit
code 2.

The output folder receives chains.tsv (the traced chains), summary.txt and
scan_shift_design.svh, which gives the shift bench the chain lengths of the
flow's report and the reset nets to watch.
"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import cell_outputs, read_netlist  # noqa: E402

CHAINS = 8
KIT = "sky130_fd_sc_hd__"
BUFFER = re.compile(KIT + r"(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|lpflow_clkbufkapwr)_\d+$")
INVERTER = re.compile(KIT + r"(inv|clkinv|clkinvlp|bufinv|lpflow_clkinvkapwr)_\d+$")
SCAN_FLOP = re.compile(KIT + r"s(e?)df(\w+?)_\d+$")
FALLING_FLOP = re.compile(KIT + r"sdf(rtn|bbn)_\d+$")
PLAIN_SEQUENTIAL = re.compile(KIT + r"(e?df\w+|dl[rx]\w+|dlclkp_\d+)$")
LOCKUP = re.compile(KIT + r"dlxtn_\d+$")
CLOCK_GATE = re.compile(KIT + r"sdlclkp_\d+$")
MUX = re.compile(KIT + r"mux2_\d+$")
AND = re.compile(KIT + r"and[234]_\d+$")
FILLER = re.compile(r"sky130_(fd|ef)_sc_hd__(fill|decap|tapvpwrvgnd|diode|lpflow_decapkapwr)\w*$")
RESET_PINS = ("RESET_B", "SET_B")
DOMAIN_PORTS = {"core_clk": "core", "lane_clk0": "lane0", "lane_clk1": "lane1",
                "lane_clk2": "lane2", "lane_clk3": "lane3"}


def plain(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------------------
# Drivers and backward tracing
# ---------------------------------------------------------------------------
class Design:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.driver = {}
        missing = set()
        for name, (master, pins) in netlist.instances.items():
            if master not in outputs:
                missing.add(master)
                continue
            for pin in outputs[master]:
                for net in pins.get(pin, []):
                    self.driver[net] = (name, pin)
        if missing:
            raise ValueError("no cell model for %s" % ", ".join(sorted(missing)))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        self.source_cache = {}

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def pin(self, instance, pin):
        return self.netlist.pin(instance, pin)

    def source(self, net):
        """First driver behind buffers and inverters: (instance, pin, inversions, path)."""
        if net in self.source_cache:
            return self.source_cache[net]
        inversions = 0
        path = []
        start = net
        for _ in range(256):
            while net in self.netlist.aliases:
                net = self.netlist.aliases[net]
            found = self.driver.get(net)
            if found is None:
                result = (None, net, inversions, path)
                break
            instance, pin = found
            if instance == "port":
                result = ("port", pin, inversions, path)
                break
            master = self.master(instance)
            if BUFFER.match(master):
                path.append(instance)
                net = self.pin(instance, "A")
                continue
            if INVERTER.match(master):
                path.append(instance)
                inversions += 1
                net = self.pin(instance, "A")
                continue
            result = (instance, pin, inversions, path)
            break
        else:
            raise ValueError("buffer loop behind net %s" % start)
        self.source_cache[start] = result
        return result

    def from_port(self, net, port):
        """True when net is port behind buffers and an even number of inverters."""
        instance, pin, inversions, _ = self.source(net)
        return instance == "port" and pin == port and inversions % 2 == 0


# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
def clock_of(design, net, faults, cache):
    """(domain, inversions, clock gates) of a clock pin's net."""
    if net in cache:
        return cache[net]
    gates = []
    inversions = 0
    domain = None
    current = net
    for _ in range(64):
        instance, pin, flips, _ = design.source(current)
        inversions += flips
        if instance is None or instance == "port":
            faults.append("clock net %s comes from %s, not a clock mux" % (net, pin))
            break
        master = design.master(instance)
        if CLOCK_GATE.match(master):
            gates.append(instance)
            current = design.pin(instance, "CLK")
            continue
        if MUX.match(master):
            function_source = design.source(design.pin(instance, "A0"))
            if not design.from_port(design.pin(instance, "S"), "scan_mode"):
                faults.append("clock mux %s is not selected by scan_mode" % instance)
            if not design.from_port(design.pin(instance, "A1"), "test_clk"):
                faults.append("clock mux %s does not take test_clk in test mode" % instance)
            if function_source[0] == "port" and function_source[1] in DOMAIN_PORTS and function_source[2] % 2 == 0:
                domain = DOMAIN_PORTS[function_source[1]]
            else:
                faults.append("clock mux %s takes %s as its functional clock" % (instance, function_source[1]))
            break
        faults.append("clock net %s comes from %s (%s)" % (net, instance, master))
        break
    result = (domain, inversions, tuple(gates))
    cache[net] = result
    return result


# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
def raw_in_shift(design, net, reset_ports, bypasses, faults, cache):
    """True when net equals a reset port while scan_mode is high."""
    if net in cache:
        return cache[net]
    instance, pin, inversions, _ = design.source(net)
    good = False
    if instance == "port":
        good = pin in reset_ports and inversions % 2 == 0
        if not good:
            faults.append("reset net %s comes from port %s with %d inversions" % (net, pin, inversions))
    elif instance is not None and MUX.match(design.master(instance)) and inversions % 2 == 0:
        if not design.from_port(design.pin(instance, "S"), "scan_mode"):
            faults.append("reset mux %s is not selected by scan_mode" % instance)
        else:
            good = raw_in_shift(design, design.pin(instance, "A1"), reset_ports, bypasses, faults, cache)
            if good:
                bypasses.add(instance)
    elif instance is not None and AND.match(design.master(instance)) and inversions % 2 == 0:
        # A reset cleared by either of two raw resets
        inputs = [design.pin(instance, pin) for pin in "ABCD" if design.pin(instance, pin)]
        good = all([raw_in_shift(design, item, reset_ports, bypasses, faults, cache) for item in inputs])
        if good:
            bypasses.add(instance)
    else:
        faults.append("reset net %s comes from %s, not a reset bypass" % (net, instance or pin))
    cache[net] = good
    return good


# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
def read_report(path):
    chains = collections.defaultdict(list)
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        columns = {name: index for index, name in enumerate(header)}
        for needed in ("chain", "position", "instance", "clock"):
            if needed not in columns:
                raise ValueError("%s has no column %s" % (path, needed))
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < len(header):
                continue
            chain = int(fields[columns["chain"]])
            position = int(fields[columns["position"]])
            if position != len(chains[chain]):
                raise ValueError("%s: chain %d position %d out of order" % (path, chain, position))
            chains[chain].append((plain(fields[columns["instance"]]), fields[columns["clock"]]))
    return chains


def kind_of(name):
    if re.search(r"reset_sync\.first_stage", name):
        return "reset_sync first stage"
    if re.search(r"reset_sync\.second_stage", name):
        return "reset_sync second stage"
    if re.search(r"\.u_stage\.release_stage", name):
        return "reset_stage release"
    if "first_stage" in name:
        return "sync_2ff first stage"
    return "other"


def domain_runs(domains):
    runs = []
    for domain in domains:
        if runs and runs[-1][0] == domain:
            runs[-1][1] += 1
        else:
            runs.append([domain, 1])
    return ", ".join(domain if domain == "lockup" else "%s x%d" % (domain, count) for domain, count in runs)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the flow's scan_chains.tsv")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--top", default="waxwing")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spare-prefix", default="",
                        help="registers whose names start with it are spares, outside the chains")
    arguments = parser.parse_args()

    for path in [arguments.netlist, arguments.chains] + arguments.models:
        if not os.path.isfile(path):
            print("SCAN-TRACE FAIL missing input %s" % path)
            return 2
    os.makedirs(arguments.out, exist_ok=True)

    netlist = read_netlist(arguments.netlist, arguments.top)
    design = Design(netlist, cell_outputs(arguments.models))
    report = read_report(arguments.chains)
    faults = []
    lines = []

    def say(text):
        print(text)
        lines.append(text)

    # Sequential cells
    scan_flops = []
    lockups = []
    gates = []
    srams = []
    spares = []
    for name, (master, _) in netlist.instances.items():
        if SCAN_FLOP.match(master):
            scan_flops.append(name)
        elif LOCKUP.match(master) and name.startswith("u_scan_lockup_"):
            lockups.append(name)
        elif CLOCK_GATE.match(master):
            gates.append(name)
        elif PLAIN_SEQUENTIAL.match(master) and arguments.spare_prefix and name.startswith(arguments.spare_prefix):
            spares.append(name)
        elif PLAIN_SEQUENTIAL.match(master):
            faults.append("%s (%s) is a register or latch outside the chains" % (name, master))
        elif master.startswith("sky130_sram_"):
            srams.append(name)

    # Scan enables
    for name in scan_flops:
        if not design.from_port(design.pin(name, "SCE"), "scan_en"):
            faults.append("scan enable of %s does not come from scan_en" % name)
    for name in gates:
        if not design.from_port(design.pin(name, "SCE"), "scan_en"):
            faults.append("test enable of clock gate %s does not come from scan_en" % name)

    # Links: the element that drives each scan input
    successors = collections.defaultdict(list)
    inversions_into = {}

    def link(element, net):
        instance, pin, inversions, _ = design.source(net)
        if instance == "port":
            match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if not match:
                faults.append("scan input of %s comes from port %s" % (element, pin))
                return
            origin = pin
        elif instance is None:
            faults.append("scan input of %s has no driver (%s)" % (element, pin))
            return
        elif instance in element_set and pin in ("Q", "Q_N"):
            origin = instance
            if pin == "Q_N":
                inversions += 1
        else:
            faults.append("scan input of %s comes from %s.%s (%s)" % (element, instance, pin, design.master(instance)))
            return
        successors[origin].append(element)
        inversions_into[element] = inversions

    element_set = set(scan_flops) | set(lockups)
    for name in scan_flops:
        link(name, design.pin(name, "SCD"))
    for name in lockups:
        link(name, design.pin(name, "D"))
    for chain in range(CHAINS):
        port = "scan_out[%d]" % chain
        if netlist.ports.get(port) != "output":
            faults.append("no output port %s" % port)
            continue
        link(port, port)

    for origin, following in successors.items():
        if len(following) > 1:
            faults.append("%s drives %d scan inputs: %s" % (origin, len(following), ", ".join(following[:4])))

    # Walk each chain
    clock_cache = {}
    chains = {}
    chained = set()
    for chain in range(CHAINS):
        element = "scan_in[%d]" % chain
        members = []
        inversions = 0
        ended = False
        while True:
            following = successors.get(element, [])
            if not following:
                faults.append("chain %d stops at %s" % (chain, element))
                break
            element = following[0]
            inversions += inversions_into[element]
            if element == "scan_out[%d]" % chain:
                ended = True
                break
            if element.startswith("scan_out"):
                faults.append("chain %d ends at %s" % (chain, element))
                break
            if element in chained:
                faults.append("chain %d runs into %s a second time" % (chain, element))
                break
            chained.add(element)
            members.append(element)
        chains[chain] = (members, inversions, ended)
        if inversions % 2:
            faults.append("chain %d inverts its data (%d inversions)" % (chain, inversions))

    unchained = sorted(element_set - chained)
    if unchained:
        faults.append("%d scan elements are in no chain, e.g. %s" % (len(unchained), ", ".join(unchained[:4])))

    # Clocks and kinds of each member
    rows = []
    counts = collections.Counter()
    gated_registers = 0
    used_gates = set()
    for chain in range(CHAINS):
        members, inversions, ended = chains[chain]
        domains = []
        previous = None
        for position, name in enumerate(members):
            master = design.master(name)
            if name in lockups:
                domain, flips, path_gates = clock_of(design, design.pin(name, "GATE_N"), faults, clock_cache)
                kind = "lockup"
                if previous is None or previous not in scan_flops:
                    faults.append("lockup %s does not follow a register" % name)
                else:
                    launch = clock_of(design, design.pin(previous, "CLK"), faults, clock_cache)
                    if domain != launch[0] or flips % 2 != launch[1] % 2:
                        faults.append("lockup %s is clocked by %s, its launching register %s by %s"
                                      % (name, domain, previous, launch[0]))
            else:
                domain, flips, path_gates = clock_of(design, design.pin(name, "CLK"), faults, clock_cache)
                if FALLING_FLOP.match(master):
                    flips += 1
                if flips % 2:
                    faults.append("register %s captures on the falling edge of its clock" % name)
                kind = kind_of(name)
                counts[kind] += 1
                if path_gates:
                    gated_registers += 1
                    used_gates.update(path_gates)
            domains.append(domain)
            rows.append((chain, position, name, master, domain, "gated" if path_gates and name not in lockups else "",
                         kind))
            previous = name

        # Ends
        if members:
            for end, label in ((members[0], "begins"), (members[-1], "ends")):
                end_domain = domains[0] if end == members[0] else domains[-1]
                if end in lockups or end_domain != "core":
                    faults.append("chain %d %s on %s (%s), not a core register" % (chain, label, end, end_domain))
            if "first_stage" in members[-1]:
                faults.append("chain %d ends on the synchronizer first stage %s" % (chain, members[-1]))

        latch_positions = [(position, name) for position, name in enumerate(members) if name in lockups]
        registers = len(members) - len(latch_positions)
        say("chain %d: %5d registers, %d lockup latches%s, %d inversions, %s" % (
            chain, registers, len(latch_positions),
            "" if not latch_positions else " at " + ", ".join(str(position) for position, _ in latch_positions),
            inversions, "reaches scan_out" if ended else "OPEN"))
        say("chain %d domains: %s" % (chain, domain_runs(
            ["lockup" if name in lockups else domain for name, domain in zip(members, domains)])))
        if members:
            say("chain %d begins on %s, ends on %s" % (chain, members[0], members[-1]))
        for position, name in latch_positions:
            say("chain %d lockup %s at %d, %s on %s, into %s" % (
                chain, name, position, design.master(name), domains[position],
                domains[position + 1] if position + 1 < len(members) else "scan_out"))

    # Compare with the flow's report
    for chain in range(CHAINS):
        traced = chains[chain][0]
        intended = [name for name, _ in report.get(chain, [])]
        if traced == intended:
            say("chain %d: same %d elements in the same order as the flow's report" % (chain, len(traced)))
            domains = [row[4] for row in rows if row[0] == chain]
            reported = [clock for _, clock in report[chain]]
            if domains != reported:
                first = next(index for index, (a, b) in enumerate(zip(domains, reported)) if a != b)
                faults.append("chain %d position %d: traced clock %s, reported %s" % (
                    chain, first, domains[first], reported[first]))
            continue
        first = next((index for index, (a, b) in enumerate(zip(traced, intended)) if a != b),
                     min(len(traced), len(intended)))
        faults.append("chain %d differs from the flow's report at position %d: traced %s, reported %s "
                      "(%d traced, %d reported)" % (
                          chain, first, traced[first] if first < len(traced) else "end",
                          intended[first] if first < len(intended) else "end", len(traced), len(intended)))

    # Resets
    reset_ports = {port for port in netlist.ports if re.fullmatch(r"core_rst_n|lane_rst_n\d", port)}
    reset_cache = {}
    bypasses = set()
    reset_nets = set()
    reset_pins = 0
    for name in scan_flops:
        for pin in RESET_PINS:
            net = design.pin(name, pin)
            if net is None:
                continue
            reset_pins += 1
            reset_nets.add(net)
            raw_in_shift(design, net, reset_ports, bypasses, faults, reset_cache)
    muxes = sum(1 for instance in bypasses if MUX.match(design.master(instance)))
    say("resets: %d reset and set pins on %d nets, from %s through %d bypass muxes and %d AND gates "
        "of raw resets in test mode" % (reset_pins, len(reset_nets), "/".join(sorted(reset_ports)), muxes,
                                        len(bypasses) - muxes))

    # Registers shifted through
    say("shifted through: %d reset_sync first stages, %d reset_sync second stages, %d reset_stage release "
        "registers, %d sync_2ff first stages" % (
            counts["reset_sync first stage"], counts["reset_sync second stage"],
            counts["reset_stage release"], counts["sync_2ff first stage"]))
    say("shifted through: %d registers behind %d of %d clock gates" % (gated_registers, len(used_gates), len(gates)))
    say("scan registers %d, lockup latches %d, SRAM macros %d" % (len(scan_flops), len(lockups), len(srams)))
    if arguments.spare_prefix:
        say("spare registers outside the chains, by the prefix %s: %d" % (arguments.spare_prefix, len(spares)))

    # Traced chains
    with open(os.path.join(arguments.out, "chains.tsv"), "w") as handle:
        handle.write("chain\tposition\tinstance\tmaster\tclock\tgated\tkind\n")
        for row in rows:
            handle.write("\t".join(str(field) for field in row) + "\n")

    # Bench include: lengths from the flow's report, so that the simulation
    # holds the netlist to the intended chains and not to its own trace.
    cycles = []
    for chain in range(CHAINS):
        cycles.append(sum(1 for name, _ in report.get(chain, []) if not name.startswith("u_scan_lockup_")))
    watched = sorted(reset_nets | {design.pin(instance, "X") for instance in bypasses})
    with open(os.path.join(arguments.out, "scan_shift_design.svh"), "w") as handle:
        handle.write("// Written by tests/scan/trace_chains.py from %s and %s\n" % (
            arguments.netlist, arguments.chains))
        handle.write("localparam int CHAIN_CYCLES [%d] = '{%s};\n" % (CHAINS, ", ".join(str(c) for c in cycles)))
        handle.write("localparam int RESET_NETS = %d;\n" % len(watched))
        handle.write("wire [RESET_NETS-1:0] reset_levels;\n")
        for index, net in enumerate(watched):
            handle.write("assign reset_levels[%d] = dut.%s;\n" % (index, verilog_name(net, netlist.buses)))
        for name in sorted(srams):
            handle.write("defparam dut.%s.VERBOSE = 0;\n" % verilog_name(name, netlist.buses))
    say("shift cycles by chain (flow's report): %s" % " ".join(str(c) for c in cycles))

    for fault in faults[:60]:
        say("FAIL " + fault)
    if len(faults) > 60:
        say("FAIL ... %d faults in all" % len(faults))
    verdict = "SCAN-TRACE %s %d chains, %d faults" % ("FAIL" if faults else "PASS", CHAINS, len(faults))
    say(verdict)
    with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if faults else 0


def verilog_name(name, buses):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    bit = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\[\d+\]", name)
    if bit and bit.group(1) in buses:
        return name
    return "\\" + name + " "


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print("SCAN-TRACE FAIL %s" % error)
        sys.exit(2)
