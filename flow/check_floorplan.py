#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py : a layout against the floorplan and scan targets
# ---------------------------------------------------------------------------
"""Hold a placed or routed DEF and the flow's settings to the floorplan and scan targets.

Each check prints PASS or FAIL with its figures; any failure, and any input
that cannot be read, ends with exit code 1.
"""

import argparse
import math
import re
import sys
from collections import defaultdict

UTILIZATION = 0.56
OUTLINE_TOLERANCE = 0.01
PLACED_UTILIZATION_MAX = 0.66
ASPECT = 1.5
EDGE = 40.0
CHANNEL = 60.0
LANE_REACH = 300.0
SLACK = 1.0                   # um of rounding allowed on macro positions
ROUTING_LAYERS = ("met1", "met4")
GRID_LAYERS = {"met1", "met4", "met5"}
NOTCH_LAYERS = ("met1", "met2", "met3", "met4", "met5")

MACRO_KINDS = {
    "record_bank": "sky130_sram_2kbyte_1rw1r_32x512_8",
    "line_buffer": "sky130_sram_2kbyte_1rw1r_32x512_8",
    "encoder_history": "sky130_sram_1kbyte_1rw1r_32x256_8",
}
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__s(e?)df\w+")
PLAIN_FLOP = re.compile(r"sky130_fd_sc_hd__e?df\w+")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+")
BUFFER = re.compile(r"sky130_fd_sc_hd__((clk)?buf|bufbuf)_\d+")
INVERTER = re.compile(r"sky130_fd_sc_hd__((clk)?inv|bufinv|clkinvlp)_\d+")
DELAY_CELL = re.compile(r"sky130_fd_sc_hd__((clk)?buf|bufbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+")
FILLER = re.compile(r"sky130_fd_sc_hd__(fill|decap)_\d+")


# ---------------------------------------------------------------------------
# Reading
# ---------------------------------------------------------------------------
class Box:
    def __init__(self, x1, y1, x2, y2):
        self.x1, self.y1, self.x2, self.y2 = min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)

    def area(self):
        return (self.x2 - self.x1) * (self.y2 - self.y1)

    def overlaps(self, other):
        return self.x1 < other.x2 and other.x1 < self.x2 and self.y1 < other.y2 and other.y1 < self.y2

    def distance(self, other):
        dx = max(other.x1 - self.x2, self.x1 - other.x2, 0.0)
        dy = max(other.y1 - self.y2, self.y1 - other.y2, 0.0)
        return math.hypot(dx, dy)

    def __repr__(self):
        return f"({self.x1:.1f} {self.y1:.1f}) ({self.x2:.1f} {self.y2:.1f})"


def read_lefs(paths):
    """Masters: name -> {class, width, height, pins: {name: direction}}."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[name] = {
                "class": kind.group(1) if kind else "CORE",
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "pins": pins,
            }
    return masters


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path, masters):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    points = re.search(r"DIEAREA\s+(.*?);", text).group(1)
    coordinates = [float(value) / units for value in re.findall(r"-?\d+", points)]
    xs, ys = coordinates[0::2], coordinates[1::2]
    die = Box(min(xs), min(ys), max(xs), max(ys))

    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        if not place:
            components[name] = {"master": master, "box": None, "orient": None}
            continue
        x, y, orient = float(place.group(2)) / units, float(place.group(3)) / units, place.group(4)
        size = masters.get(master, {"width": 0.0, "height": 0.0})
        width, height = size["width"], size["height"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        components[name] = {"master": master, "box": Box(x, y, x + width, y + height), "orient": orient}

    pins = {}
    ports = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET(.*?);", section(text, "PINS"), re.S | re.M):
        name, rest = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", rest)
        ports[name] = direction.group(1) if direction else "INOUT"
        layer = re.search(r"LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        place = re.search(r"(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if not (layer and place):
            pins[name] = None
            continue
        x, y = float(place.group(2)), float(place.group(3))
        shape = [float(value) for value in layer.groups()[1:]]
        pins[name] = {
            "layer": layer.group(1),
            "box": Box((x + shape[0]) / units, (y + shape[1]) / units, (x + shape[2]) / units, (y + shape[3]) / units),
        }

    # Wire points in the notch, the northeast quarter, with a '*' taking the
    # point before it
    notch = Box(die.x1 + (die.x2 - die.x1) / 2, die.y1 + (die.y2 - die.y1) / 2, die.x2, die.y2)
    nets = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "NETS"), re.S | re.M):
        name, rest = match.groups()
        body, _, wiring = rest.partition("+")
        in_notch = 0
        last = (0.0, 0.0)
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", wiring):
            point = (last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units)
            if notch.x1 < point[0] < notch.x2 and notch.y1 < point[1] < notch.y2:
                in_notch += 1
            last = point
        nets[name] = {
            "pins": re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body),
            "layers": set(re.findall(r"(?:ROUTED|NEW)\s+(met\d)", rest)),
            "notch_points": in_notch,
        }

    blockages = []
    for match in re.finditer(r"^\s*-\s+(LAYER\s+\w+|PLACEMENT)(.*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section(text, "BLOCKAGES"), re.S | re.M):
        kind = match.group(1).split()[-1]
        values = [float(value) / units for value in match.groups()[2:]]
        blockages.append((kind, "SOFT" in match.group(2), Box(*values)))

    return die, components, pins, ports, nets, blockages


def read_make_variables(path):
    variables = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                variables[match.group(1)] = match.group(2)
    return variables


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = []

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failed.append(name)


def macro_kind(name):
    for kind in MACRO_KINDS:
        at = name.find(kind)
        if at >= 0:
            plain = name.replace("\\", "")
            at = plain.find(kind)
            tail = re.match(r"(?:\[|_)(\d+)", plain[at + len(kind):])
            head = re.findall(r"\[(\d+)\]", plain[:at])
            index = int(tail.group(1)) if tail else (int(head[-1]) if head else None)
            return kind, index
    return None, None


def check_outline(report, die, outline, area_cells, area_macros):
    width, height = die.x2 - die.x1, die.y2 - die.y1
    aspect = width / height
    report.check("outline.aspect", abs(aspect - ASPECT) < 0.005 * ASPECT,
                 f"box {width:.2f} x {height:.2f} um, {aspect:.4f} : 1")

    expected = (float(outline.get("OUTLINE_WIDTH", 0)), float(outline.get("OUTLINE_HEIGHT", 0)))
    report.check("outline.derived", abs(expected[0] - width) < 0.01 and abs(expected[1] - height) < 0.01,
                 f"outline.mk gives {expected[0]:.2f} x {expected[1]:.2f} um")

    l_area = 0.75 * width * height
    placed = float(outline.get("OUTLINE_PLACED_UM2", 0))
    ratio = placed / l_area if l_area else 0.0
    report.check("outline.utilization", abs(ratio - UTILIZATION) <= OUTLINE_TOLERANCE,
                 f"synthesized {placed / 1e6:.3f} mm2 over the L of {l_area / 1e6:.3f} mm2 is {100 * ratio:.1f}%"
                 f" (target {100 * UTILIZATION:.0f}%)")

    used = (area_cells + area_macros) / l_area if l_area else 0.0
    report.check("placed.utilization", used <= PLACED_UTILIZATION_MAX,
                 f"cells {area_cells / 1e6:.3f} mm2 and macros {area_macros / 1e6:.3f} mm2 fill {100 * used:.1f}%"
                 f" of the L (at most {100 * PLACED_UTILIZATION_MAX:.0f}%)")
    return l_area


def check_notch(report, die, notch, components, masters, blockages, nets):
    inside = [name for name, part in components.items()
              if part["box"] is not None and part["box"].overlaps(notch)]
    report.check("keepout.notch_cells", not inside,
                 f"{len(inside)} instances in the notch {notch}" + (f", first {inside[0]}" if inside else ""))

    covered = {layer: False for layer in NOTCH_LAYERS}
    placement = False
    for kind, soft, box in blockages:
        reach = box.x1 <= notch.x1 + 2.0 and box.y1 <= notch.y1 + 2.0 and box.x2 >= notch.x2 and box.y2 >= notch.y2
        if kind in covered and reach:
            covered[kind] = True
        if kind == "PLACEMENT" and not soft and reach:
            placement = True
    missing = [layer for layer, done in covered.items() if not done]

    # The flow's final step drops the routing obstructions, so a routed
    # layout shows its keep-out by having no wire in the notch.
    routed = any(data["layers"] for data in nets.values())
    wired = sorted(name for name, data in nets.items() if data["notch_points"])
    kept = (not missing or (routed and not wired)) and placement
    report.check("keepout.notch_layers", kept,
                 "obstructions on " + " ".join(NOTCH_LAYERS) + " and a placement blockage"
                 + (f", {len(wired)} nets wired in the notch" if routed else "")
                 + (f"; missing {' '.join(missing) or ''}{'' if placement else ' placement'}" if missing or not placement else "")
                 + (f"; first wired {wired[0]}" if wired else ""))


def check_macros(report, die, notch, components, masters):
    macros = {}
    unknown = []
    for name, part in components.items():
        master = masters.get(part["master"])
        if master is None or master["class"] != "BLOCK":
            continue
        kind, index = macro_kind(name)
        if kind is None or index is None or MACRO_KINDS[kind] != part["master"]:
            unknown.append(name)
            continue
        macros[(kind, index)] = (name, part)
    counts = defaultdict(int)
    for kind, _ in macros:
        counts[kind] += 1
    report.check("macros.found", not unknown and counts["line_buffer"] == 4 and counts["encoder_history"] == 4
                 and 1 <= counts["record_bank"] <= 4,
                 f"{counts['record_bank']} record banks, {counts['line_buffer']} line buffers,"
                 f" {counts['encoder_history']} encoder histories" + (f"; unknown {unknown}" if unknown else ""))

    unplaced = [name for name, part in macros.values() if part["box"] is None]
    report.check("macros.placed", not unplaced, f"{len(unplaced)} unplaced")
    if unplaced:
        return

    # No quarter turns, and the read side (dout1, north in N) to its consumer.
    wanted = {"record_bank": {"FS"}, "line_buffer": {"N"}}
    wrong = []
    for (kind, index), (name, part) in macros.items():
        if part["orient"] not in ("N", "FS", "S", "FN"):
            wrong.append(f"{name} {part['orient']} (turned)")
        elif kind in wanted and part["orient"] not in wanted[kind]:
            wrong.append(f"{name} {part['orient']}")
    histories = sorted((part["box"].y1, part["orient"], name) for (kind, _), (name, part) in macros.items()
                       if kind == "encoder_history")
    rows = sorted({round(y) for y, _, _ in histories})
    for y, orient, name in histories:
        expected = "N" if round(y) == rows[0] else "FS"
        if len(rows) == 2 and orient != expected:
            wrong.append(f"{name} {orient} (row reads {'north' if expected == 'N' else 'south'})")
    report.check("macros.orientation", not wrong and len(rows) == 2,
                 f"{len(macros)} macros, {len(rows)} encoder-history rows" + (f"; wrong: {wrong}" if wrong else ""))

    # Clearance to the L's outline, the notch's edges included.
    near = []
    for name, part in macros.values():
        box = part["box"]
        gaps = [box.x1 - die.x1, die.x2 - box.x2, box.y1 - die.y1, die.y2 - box.y2, box.distance(notch)]
        if min(gaps) < EDGE - SLACK:
            near.append(f"{name} {min(gaps):.1f} um")
    report.check("macros.outline", not near, f"at least {EDGE:.0f} um to the outline" + (f"; {near}" if near else ""))

    close = []
    parts = list(macros.values())
    for first in range(len(parts)):
        for second in range(first + 1, len(parts)):
            gap = parts[first][1]["box"].distance(parts[second][1]["box"])
            if gap < CHANNEL - SLACK:
                close.append(f"{parts[first][0]} {parts[second][0]} {gap:.1f} um")
    report.check("macros.channels", not close, f"at least {CHANNEL:.0f} um between macros" + (f"; {close}" if close else ""))

    # Rows of the floorplan table.
    corner_x, corner_y = notch.x1, notch.y1
    misplaced = []
    for (kind, index), (name, part) in macros.items():
        box = part["box"]
        if kind == "record_bank" and index in (0, 1):
            fine = abs(die.y2 - box.y2 - EDGE) < SLACK and box.x2 <= corner_x
        elif kind == "record_bank":
            # A channel's width below the notch, for the wires along it
            fine = abs(corner_y - box.y2 - CHANNEL) < SLACK and box.x1 >= corner_x
        elif kind == "line_buffer":
            fine = abs(box.y1 - die.y1 - EDGE) < SLACK and ((index < 2) == (box.x2 < die.x1 + (die.x2 - die.x1) / 2))
        else:
            columns = (EDGE, EDGE + (box.x2 - box.x1) + CHANNEL)
            fine = min(abs(box.x1 - die.x1 - column) for column in columns) < SLACK
        if not fine:
            misplaced.append(f"{name} at {box}")
    report.check("macros.rows", not misplaced, "record banks, line buffers and encoder histories in their rows"
                 + (f"; {misplaced}" if misplaced else ""))
    return macros


def check_pins(report, die, notch, pins, macros):
    missing = [name for name, pin in pins.items() if pin is None]
    report.check("pins.placed", not missing, f"{len(pins)} ports" + (f"; unplaced {missing[:5]}" if missing else ""))
    if missing:
        return
    corner_x, corner_y = notch.x1, notch.y1
    faults = []

    def on(name, edge):
        box = pins[name]["box"]
        if edge == "notch_west":
            return abs(box.x2 - corner_x) < 0.01 and corner_y <= box.y1 <= corner_y + LANE_REACH
        if edge == "notch_south":
            return abs(box.y2 - corner_y) < 0.01 and corner_x <= box.x1 <= corner_x + LANE_REACH
        if edge == "west":
            return abs(box.x1 - die.x1) < 0.01
        if edge == "south":
            return abs(box.y1 - die.y1) < 0.01
        return False

    for lane, edge in ((0, "notch_west"), (1, "notch_west"), (2, "notch_south"), (3, "notch_south")):
        names = [name for name in pins if re.fullmatch(rf"lane_(data{lane}\[\d+\]|clk{lane}|rst_n{lane})", name)]
        faults += [f"{name} off the notch's {edge.split('_')[1]} edge" for name in names if not on(name, edge)]
        data = [pins[name]["box"] for name in names if name.startswith(f"lane_data{lane}")]
        clock = pins[f"lane_clk{lane}"]["box"]
        along = (lambda box: box.y1) if edge == "notch_west" else (lambda box: box.x1)
        if data and not min(map(along, data)) <= along(clock) <= max(map(along, data)):
            faults.append(f"lane_clk{lane} not beside its data")

    histories = [part["box"] for (kind, _), (_, part) in macros.items() if kind == "encoder_history"]
    low, high = min(box.y1 for box in histories), max(box.y2 for box in histories)
    for name in pins:
        if name.startswith("enc_") and not (on(name, "west") and low <= pins[name]["box"].y1 <= high):
            faults.append(f"{name} not on the west edge beside the encoder histories")

    buffers = {index: part["box"] for (kind, index), (_, part) in macros.items() if kind == "line_buffer"}
    west, east = buffers[1].x2, buffers[2].x1
    for name in pins:
        if name in ("core_clk", "test_clk"):
            if not (on(name, "notch_west") or on(name, "notch_south")):
                faults.append(f"{name} not on the notch's edges at the inner corner")
        elif re.match(r"(pt_|reg_|core_|scan_)", name):
            box = pins[name]["box"]
            if not (on(name, "south") and west <= box.x1 <= east):
                faults.append(f"{name} not on the south edge between line buffers 1 and 2")
    report.check("pins.sides", not faults, f"{len(pins)} ports by interface" + (f"; {faults[:6]}" if faults else ""))


def check_scan(report, components, nets, masters, ports, spare_prefix=""):
    flops = sorted(name for name, part in components.items() if PLAIN_FLOP.fullmatch(part["master"]))
    spares = [name for name in flops if spare_prefix and name.startswith(spare_prefix)]
    plain = [name for name in flops if not (spare_prefix and name.startswith(spare_prefix))]
    scan = [name for name, part in components.items() if SCAN_FLOP.fullmatch(part["master"])]
    report.check("scan.flops", not plain and scan,
                 f"{len(scan)} scan flip-flops, {len(plain)} plain"
                 + (f", {len(spares)} spare by the prefix {spare_prefix}" if spare_prefix else "")
                 + (f", first {plain[0]}" if plain else ""))

    pin_net = {}
    drivers = {}
    for net, data in nets.items():
        for instance, pin in data["pins"]:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                if ports.get(pin) == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            master = masters.get(components.get(instance, {}).get("master", ""), {})
            if master.get("pins", {}).get(pin) == "OUTPUT":
                drivers[net] = (instance, pin)

    # Repair may rebuild the enable's tree from buffers and inverter pairs.
    def reaches_scan_en(net):
        inverted = False
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return False
            instance, pin = driver
            if instance == "PIN":
                return pin == "scan_en" and not inverted
            master = components[instance]["master"]
            if INVERTER.fullmatch(master):
                inverted = not inverted
            elif not BUFFER.fullmatch(master) and not DELAY_CELL.fullmatch(master):
                return False
            net = pin_net.get((instance, "A"))
        return False

    off = []
    gates_without_test = []
    for name, part in components.items():
        master = part["master"]
        if SCAN_FLOP.fullmatch(master) or master.startswith("sky130_fd_sc_hd__sdlclkp"):
            if not reaches_scan_en(pin_net.get((name, "SCE"))):
                off.append(name)
        elif CLOCK_GATE.fullmatch(master):
            gates_without_test.append(name)
    gates = sum(1 for part in components.values() if part["master"].startswith("sky130_fd_sc_hd__sdlclkp"))
    report.check("scan.enable", not off and not gates_without_test,
                 f"{len(scan)} flops and {gates} clock gates take scan_en"
                 + (f"; off it: {off[:4]}" if off else "")
                 + (f"; gates without test enable: {gates_without_test[:4]}" if gates_without_test else ""))


# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
LOCKUP = re.compile(r"sky130_fd_sc_hd__dlxtn_\d+")
CLOCK_MUX = re.compile(r"sky130_fd_sc_hd__mux2_\d+")
CHAINS = 8
LANE_CHAINS = 4
CHAIN_BALANCE = 0.02


def plain_name(name):
    return name.replace("\\", "")


def clock_domain(instance, components, pin_net, drivers):
    """core, laneN or None, from the register's clock pin back to its clock port."""
    net = pin_net.get((instance, "CLK")) or pin_net.get((instance, "GATE_N"))
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            port = plain_name(driver[1])
            lane = re.fullmatch(r"lane_clk(\d)", port)
            return "core" if port == "core_clk" else (f"lane{lane.group(1)}" if lane else None)
        master = components[driver[0]]["master"]
        if CLOCK_GATE.fullmatch(master):
            net = pin_net.get((driver[0], "CLK"))
        elif CLOCK_MUX.fullmatch(master):
            net = pin_net.get((driver[0], "A0"))
        elif DELAY_CELL.fullmatch(master) or INVERTER.fullmatch(master):
            net = pin_net.get((driver[0], "A"))
        else:
            return None
    return None


def check_chains(report, components, nets, masters, ports):
    pin_net = {}
    drivers = {}
    loads = defaultdict(list)
    for net, data in nets.items():
        for instance, pin in data["pins"]:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                if ports.get(pin) == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = masters.get(components.get(instance, {}).get("master", ""), {})
            if master.get("pins", {}).get(pin) == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    # The next chain element behind a net, through repair and hold buffers
    def successors(net, inverted, depth=0):
        found = []
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                if plain_name(pin).startswith("scan_out"):
                    found.append((instance, pin, inverted))
                continue
            master = components[instance]["master"]
            if SCAN_FLOP.fullmatch(master) and pin == "SCD":
                found.append((instance, pin, inverted))
            elif LOCKUP.fullmatch(master) and pin == "D":
                found.append((instance, pin, inverted))
            elif depth < 32 and pin == "A" and DELAY_CELL.fullmatch(master):
                found += successors(pin_net.get((instance, "X")), inverted, depth + 1)
            elif depth < 32 and pin == "A" and INVERTER.fullmatch(master):
                found += successors(pin_net.get((instance, "Y")), not inverted, depth + 1)
        return found

    scan_flops = {name for name, part in components.items() if SCAN_FLOP.fullmatch(part["master"])}
    chains = []
    faults = []
    for index in range(CHAINS):
        port = next((name for name in ports if plain_name(name) == f"scan_in[{index}]"), None)
        net = next((net for net, driver in drivers.items() if port and driver == ("PIN", port)), None)
        members = []
        inversions = False
        end = None
        seen = set()
        while net is not None and len(members) <= len(scan_flops) + CHAINS * 2:
            following = successors(net, inversions)
            if len(following) != 1:
                faults.append(f"chain {index}: {len(following)} scan loads after {members[-1] if members else 'scan_in'}")
                break
            instance, pin, inversions = following[0]
            if instance == "PIN":
                end = plain_name(pin)
                break
            if instance in seen:
                faults.append(f"chain {index}: loop at {instance}")
                break
            seen.add(instance)
            members.append(instance)
            net = pin_net.get((instance, "Q"))
        if end != f"scan_out[{index}]":
            faults.append(f"chain {index}: ends at {end}")
        if inversions:
            faults.append(f"chain {index}: inverted")
        chains.append(members)

    covered = set().union(*chains) if chains else set()
    missing = scan_flops - covered
    lengths = [len([m for m in chain if m in scan_flops]) for chain in chains]
    mean = sum(lengths) / len(lengths) if lengths else 0
    balanced = bool(lengths) and max(lengths) - min(lengths) <= CHAIN_BALANCE * mean
    report.check("scan.chains", not faults and not missing and balanced,
                 f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flip-flops, "
                 f"{len(missing)} flip-flops on none" + (f"; {faults[:3]}" if faults else ""))

    # Lockups, domains and ends
    wrong = []
    for index, chain in enumerate(chains):
        if not chain:
            wrong.append(f"chain {index} empty")
            continue
        domains = []
        for member in chain:
            domain = clock_domain(member, components, pin_net, drivers)
            if LOCKUP.fullmatch(components[member]["master"]):
                domain = f"lockup-{domain}"
            if not domains or domains[-1] != domain:
                domains.append(domain)
        lane = f"lane{index}"
        expected = (["core", "lockup-core", lane, f"lockup-{lane}", "core"] if index < LANE_CHAINS else ["core"])
        if domains != expected:
            wrong.append(f"chain {index}: {' '.join(str(domain) for domain in domains)}")
        last = plain_name(chain[-1])
        if "first_stage" in last:
            wrong.append(f"chain {index} ends on {last}")
    report.check("scan.chain_order", not wrong,
                 "lane segments behind lockup latches in chains 0 to 3, core registers at every port"
                 + (f"; {wrong[:3]}" if wrong else ""))


def check_layers(report, config, route_layers, pdn, nets):
    low, high = config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")
    report.check("routing.settings", (low, high) == ROUTING_LAYERS,
                 f"signals on {low} to {high} (target {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]})")

    signal = re.search(r"set_routing_layers\s+.*-signal\s+(\S+)", route_layers)
    report.check("routing.global", bool(signal) and signal.group(1) == "-".join(ROUTING_LAYERS),
                 f"global routing signal layers {signal.group(1) if signal else 'not set'}")

    straps = set(re.findall(r"add_pdn_stripe\s.*?-layer\s+\{?(\w+)", pdn))
    report.check("routing.grid", straps == GRID_LAYERS, f"grid on {' '.join(sorted(straps))}")

    high_layers = sorted({net for net, data in nets.items() if data["layers"] & {"met5"}})
    report.check("routing.wires", not high_layers, f"{len(high_layers)} signal nets on met5")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--pdn", required=True)
    parser.add_argument("--route-layers", default=None)
    parser.add_argument("--spare-prefix", default="",
                        help="plain flops whose names start with it are spares, outside the chains")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lefs)
        die, components, pins, ports, nets, blockages = read_def(args.def_file, masters)
        config = read_make_variables(args.config)
        outline = read_make_variables(args.outline)
        with open(args.pdn) as handle:
            pdn = handle.read()
        route_file = args.route_layers or args.config.replace("config.mk", "route_layers.tcl")
        with open(route_file) as handle:
            route_layers = handle.read()
    except (OSError, AttributeError, ValueError) as error:
        print(f"FAIL  input                  {error}")
        sys.exit(1)

    report = Report()
    notch = Box(die.x1 + (die.x2 - die.x1) / 2, die.y1 + (die.y2 - die.y1) / 2, die.x2, die.y2)

    area_cells = sum(masters[part["master"]]["width"] * masters[part["master"]]["height"]
                     for part in components.values()
                     if part["master"] in masters and masters[part["master"]]["class"] != "BLOCK"
                     and not FILLER.fullmatch(part["master"]))
    area_macros = sum(part["box"].area() for part in components.values()
                      if part["master"] in masters and masters[part["master"]]["class"] == "BLOCK" and part["box"])

    check_outline(report, die, outline, area_cells, area_macros)
    check_notch(report, die, notch, components, masters, blockages, nets)
    macros = check_macros(report, die, notch, components, masters)
    if macros:
        check_pins(report, die, notch, pins, macros)
    check_scan(report, components, nets, masters, ports, args.spare_prefix)
    check_chains(report, components, nets, masters, ports)
    check_layers(report, config, route_layers, pdn, nets)

    if report.failed:
        print(f"{len(report.failed)} checks failed: {' '.join(report.failed)}")
        sys.exit(1)
    print("all checks passed")


if __name__ == "__main__":
    main()
