#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_check.py : spare islands of a routed DEF against their rules
# ---------------------------------------------------------------------------
"""Writes the spare-cell figures of a DEF as rows of key, value and limit,
and optionally the island map.

Spares are found by their name prefix alone: spare_NNN_KIND for the cells
of island NNN, spare_NNN_tie_lo for its tie net. An island is complete when
it holds exactly the plan's mix. Every design cell (standard cells less
taps, fill and spares) must lie within the reach limit of a complete
island's centre, the centre of its cells' box. Every spare input must be on
its own island's tie net, driven by the island's tie cell, every other
spare pin open, and no spare pin on a design net. Every register or latch
that is not a scan flop, a lockup latch or a clock gate must be a spare.
"""

import argparse
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from spare_plan import KIT, MIX, PREFIX, REACH_LIMIT, read_sizes, statements  # noqa: E402
from utilization import read_classes  # noqa: E402

SPARE = re.compile(re.escape(PREFIX) + r"(\d+)_(\w+)$")
PLAIN_SEQUENTIAL = re.compile(KIT + r"(e?df\w+|dl[rx]\w+|dlclkp_\d+)$")
SCAN_OR_TEST = re.compile(KIT + r"(s(e?)df\w+|sdlclkp_\d+|dlxtn_\d+)$")


def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", match.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                directions[match.group(1)][pin.group(1)] = direction.group(1) if direction else "INPUT"
    return directions


def read_layout(path):
    units = 1000.0
    components = {}
    nets = {}
    groups = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                for text in statements(handle, "END COMPONENTS"):
                    match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                    if match:
                        name, master, _, x, y = match.groups()
                        components[name] = (master, int(x), int(y))
            elif line.startswith("NETS"):
                for text in statements(handle, "END NETS"):
                    name = text.split()[1]
                    head = text.split("+", 1)[0]
                    nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            elif line.startswith("GROUPS"):
                for text in statements(handle, "END GROUPS"):
                    words = text.rstrip(" ;").split()
                    members = words[2:words.index("+")] if "+" in words else words[2:]
                    for member in members:
                        groups[member] = words[1]
    return units, components, nets, groups


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--figures", required=True, help="output, tab-separated")
    parser.add_argument("--map", help="output: the island map")
    arguments = parser.parse_args()

    try:
        classes = read_classes(arguments.lefs)
        sizes = read_sizes(arguments.lefs)
        directions = read_directions(arguments.lefs)
        units, components, nets, groups = read_layout(arguments.def_file)
    except (OSError, ValueError) as error:
        print("spare check: cannot read the inputs: %s" % error)
        return 1
    if not components or not nets:
        print("spare check: no components or nets in %s" % arguments.def_file)
        return 1

    # Islands and design cells
    islands = defaultdict(dict)
    design = []
    unnamed = []
    for name, (master, x, y) in components.items():
        if master not in sizes:
            print("spare check: no LEF size for %s (%s)" % (master, name))
            return 1
        kind = classes.get(master, "CORE")
        match = SPARE.match(name)
        if match:
            islands[match.group(1)][match.group(2)] = (master, x, y)
            continue
        if PLAIN_SEQUENTIAL.match(master) and not SCAN_OR_TEST.match(master):
            unnamed.append(name)
        if not kind.startswith("CORE") or kind in ("CORE WELLTAP", "CORE SPACER"):
            continue
        width, height = sizes[master]
        design.append((x / units + width / 2, y / units + height / 2))

    kinds = {kind: KIT + master for kind, master in MIX}
    complete = {}
    incomplete = []
    for island, cells in sorted(islands.items()):
        if set(cells) == set(kinds) and all(cells[kind][0] == kinds[kind] for kind in cells):
            xs = [x / units for _, x, _ in cells.values()]
            x2s = [x / units + sizes[master][0] for master, x, _ in cells.values()]
            ys = [y / units for _, _, y in cells.values()]
            y2s = [y / units + sizes[master][1] for master, _, y in cells.values()]
            box = (min(xs), min(ys), max(x2s), max(y2s))
            complete[island] = (box, ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        else:
            incomplete.append(island)
    spare_cells = sum(len(cells) for cells in islands.values())

    # Reach, binned by the centres
    centres = [centre for _, centre in complete.values()]
    reach = 0.0
    far = 0
    for point in design:
        distance = min((abs(point[0] - c[0]) + abs(point[1] - c[1]) for c in centres), default=1e9)
        reach = max(reach, distance)
        far += distance > REACH_LIMIT

    # Connections of every spare pin
    pins_of = defaultdict(dict)
    for net, pins in nets.items():
        for instance, pin in pins:
            if SPARE.match(instance):
                pins_of[instance][pin] = net
    untied = 0
    design_pins = 0
    driven_outputs = 0
    tie_lengths = []
    for island, cells in islands.items():
        tie_net = "%s%s_tie_lo" % (PREFIX, island)
        tie_pins = nets.get(tie_net, [])
        tie_driver = ("%s%s_tie" % (PREFIX, island), "LO")
        for kind, (master, _, _) in cells.items():
            instance = "%s%s_%s" % (PREFIX, island, kind)
            for pin, direction in directions[master].items():
                net = pins_of[instance].get(pin)
                if net is None:
                    if direction == "INPUT":
                        untied += 1
                    continue
                members = nets[net]
                if any(not SPARE.match(other) for other, _ in members):
                    design_pins += 1
                if direction == "INPUT" and (net != tie_net or tie_driver not in tie_pins):
                    untied += 1
                elif direction == "OUTPUT" and (instance, pin) != tie_driver:
                    driven_outputs += 1
        places = [components[instance] for instance, _ in tie_pins if instance in components]
        if places:
            xs = [x / units for _, x, _ in places]
            ys = [y / units for _, _, y in places]
            tie_lengths.append(max(xs) - min(xs) + max(ys) - min(ys))

    rows = [
        ("spare:islands", len(islands), "-"),
        ("spare:cells", spare_cells, "-"),
        ("spare:incomplete_islands", len(incomplete), 0),
        ("spare:reach_um", "%.1f" % reach, "%.1f" % REACH_LIMIT),
        ("spare:cells_out_of_reach", far, 0),
        ("spare:untied_inputs", untied, 0),
        ("spare:pins_on_design_nets", design_pins, 0),
        ("spare:outputs_connected", driven_outputs, 0),
        ("spare:registers_outside_chains_unnamed", len(unnamed), 0),
        ("spare:median_tie_net_half_perimeter_um", "%.1f" % sorted(tie_lengths)[len(tie_lengths) // 2], "-"),
        ("spare:widest_tie_net_half_perimeter_um", "%.1f" % max(tie_lengths), "-"),
    ]
    with open(arguments.figures, "w") as handle:
        for key, value, limit in rows:
            handle.write("%s\t%s\t%s\n" % (key, value, limit))
    for island in incomplete[:5]:
        print("spare check: island %s%s holds %s" % (PREFIX, island, ", ".join(sorted(islands[island]))))
    for name in unnamed[:5]:
        print("spare check: %s (%s) is a register outside the chains without the spare prefix"
              % (name, components[name][0]))

    if arguments.map:
        with open(arguments.map, "w") as handle:
            handle.write("# Spare islands of the routed layout\n")
            handle.write("# Generated by flow/spare_check.py (make views), and copied here by make\n")
            handle.write("# views-update. Coordinates in um from the die's origin; the centre is\n")
            handle.write("# that of the box of the island's cells. Every input is on the island's\n")
            handle.write("# tie net and every output is open.\n")
            handle.write("island\tunit\tcentre_x\tcentre_y\tx1\ty1\tx2\ty2\ttie_net\tcells\n")
            for island, (box, centre) in sorted(complete.items()):
                cells = " ".join("%s%s_%s=%s" % (PREFIX, island, kind, islands[island][kind][0][len(KIT):])
                                 for kind, _ in MIX)
                unit = groups.get("%s%s_tie" % (PREFIX, island), "channels")
                handle.write("%s%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%s%s_tie_lo\t%s\n"
                             % (PREFIX, island, unit, centre[0], centre[1], *box, PREFIX, island, cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
