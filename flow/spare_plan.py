#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_plan.py : spare-cell islands planned in a routed layout
# ---------------------------------------------------------------------------
"""Plans the spare-cell islands in the ECO stage's routed DEF.

The island count is 1% of the design's placed standard cells over the
cells of one island. Islands are shared among the fences and the channels
in proportion to their cells and spread over each by k-means on the cells'
places. An island whose reach leaves a cell further than the reach limit
gets a neighbour at that cell. Each island's cells go into the runs of fill
nearest its centre, inside the island's fence (or outside every fence for
the channels), clear of the clock-tree cells and the Gray pointer wires.
"""

import argparse
import math
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from utilization import read_classes  # noqa: E402

KIT = "sky130_fd_sc_hd__"
PREFIX = "spare_"

# Island mix, in the order in which the cells are packed
MIX = [
    ("flop_0", "dfrtp_2"),
    ("flop_1", "dfrtp_2"),
    ("mux2", "mux2_2"),
    ("ao21", "a21o_2"),
    ("oa21", "o21a_2"),
    ("nand2_0", "nand2_2"),
    ("nand2_1", "nand2_2"),
    ("nor2", "nor2_4"),
    ("buf", "buf_2"),
    ("inv_0", "inv_2"),
    ("inv_1", "inv_2"),
    ("tie", "conb_1"),
]

SHARE = 0.01                 # spare cells over design cells
REACH_LIMIT = 250.0          # um, Manhattan, cell centre to island centre
REACH_AIM = 240.0            # um, what the plan asks of itself
CLOCK_CLEARANCE = 5.0        # um from a clock-tree cell
GRAY_CLEARANCE = 10.0        # um from a Gray pointer wire
SEARCH_RADIUS = 60.0         # um around an island's centre
TIE_PADDING_SITES = 1        # free sites on each side of the tie cell
KMEANS_ROUNDS = 12

CLOCK_SINK = re.compile(KIT + r"(s?e?df\w+|dl[xr]\w+)$")


# ---------------------------------------------------------------------------
# DEF reading
# ---------------------------------------------------------------------------
def statements(handle, end):
    """Yields the statements of one DEF section, each joined into one line."""
    parts = []
    for line in handle:
        if line.startswith(end):
            return
        parts.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(parts)
            parts = []


def read_def(path, masters, classes):
    layout = {
        "units": 1000.0, "components": {}, "regions": {}, "groups": {},
        "clock_nets": [], "gray_boxes": [], "clock_boxes": [], "site": None,
    }
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout["units"] = float(line.split()[3])
            elif line.startswith("ROW ") and layout["site"] is None:
                layout["site"] = int(line.split()[-3])
            elif line.startswith("REGIONS"):
                for text in statements(handle, "END REGIONS"):
                    name = text.split()[1]
                    numbers = [int(value) for value in re.findall(r"-?\d+", text.split(name, 1)[1])]
                    boxes = [tuple(numbers[index:index + 4]) for index in range(0, len(numbers) - 3, 4)]
                    layout["regions"][name] = boxes
            elif line.startswith("COMPONENTS"):
                for text in statements(handle, "END COMPONENTS"):
                    match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
                    if match:
                        name, master, _, x, y, orient = match.groups()
                        layout["components"][name] = (master, int(x), int(y), orient)
            elif line.startswith("NETS"):
                read_nets(handle, layout)
            elif line.startswith("GROUPS"):
                for text in statements(handle, "END GROUPS"):
                    words = text.rstrip(" ;").split()
                    region = words[words.index("+") + 2] if "+" in words else words[1]
                    members = words[2:words.index("+")] if "+" in words else words[2:]
                    layout["groups"][words[1]] = (region, members)
    return layout


def segments(text):
    """Yields layer, points and end via of each path of a net's routing."""
    routing = text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else ""
    for segment in re.split(r"\bNEW\b", routing):
        words = segment.split()
        if not words:
            continue
        points = []
        last = [0, 0]
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
            last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
            points.append(tuple(last))
        via = words[-1] if words[-1] not in (")", ";") and not words[-1].startswith("+") else None
        if points:
            yield words[0], points, via


def read_nets(handle, layout):
    half = 300    # database units around a clock wire's centre line or via
    for text in statements(handle, "END NETS"):
        head = text.split("+", 1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        clock = "+ USE CLOCK" in text
        gray = any("pointer_gray" in instance and pin == "Q" for instance, pin in pins)
        if clock:
            layout["clock_nets"].append([instance for instance, _ in pins])
        if not clock and not gray:
            continue
        for layer, points, via in segments(text):
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            if gray:
                layout["gray_boxes"].append((min(xs), min(ys), max(xs), max(ys)))
            # A clock wire on li1 or met1, or a via down to them, shuts the
            # pins under it in, since the clock nets are held in the route.
            if clock and layer in ("li1", "met1") and len(points) > 1:
                layout["clock_boxes"].append((min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half))
            if clock and via and via.startswith(("L1M1", "M1M2")):
                x, y = points[-1]
                layout["clock_boxes"].append((x - half, y - half, x + half, y + half))


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------
class Grid:
    """Boxes binned by a square cell, for clearance queries."""

    def __init__(self, boxes, bin_size):
        self.bin = bin_size
        self.bins = defaultdict(list)
        for box in boxes:
            for gx in range(int(box[0] // bin_size), int(box[2] // bin_size) + 1):
                for gy in range(int(box[1] // bin_size), int(box[3] // bin_size) + 1):
                    self.bins[(gx, gy)].append(box)

    def near(self, box, clearance):
        x1, y1, x2, y2 = box[0] - clearance, box[1] - clearance, box[2] + clearance, box[3] + clearance
        for gx in range(int(x1 // self.bin), int(x2 // self.bin) + 1):
            for gy in range(int(y1 // self.bin), int(y2 // self.bin) + 1):
                for other in self.bins.get((gx, gy), ()):
                    if other[0] < x2 and other[2] > x1 and other[1] < y2 and other[3] > y1:
                        return True
        return False


def inside(box, fence_boxes):
    return any(box[0] >= f[0] and box[2] <= f[2] and box[1] >= f[1] and box[3] <= f[3] for f in fence_boxes)


def touches(box, fence_boxes):
    return any(box[0] < f[2] and box[2] > f[0] and box[1] < f[3] and box[3] > f[1] for f in fence_boxes)


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# ---------------------------------------------------------------------------
# Island centres
# ---------------------------------------------------------------------------
def kmeans(points, count):
    """Deterministic k-means: farthest-point start, then Lloyd rounds."""
    mean = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    centres = [min(points, key=lambda p: manhattan(p, mean))]
    distance = [manhattan(p, centres[0]) for p in points]
    while len(centres) < count:
        index = max(range(len(points)), key=distance.__getitem__)
        centres.append(points[index])
        distance = [min(d, manhattan(p, points[index])) for p, d in zip(points, distance)]
    for _ in range(KMEANS_ROUNDS):
        sums = [[0.0, 0.0, 0] for _ in centres]
        for point in points:
            nearest = min(range(len(centres)), key=lambda k: manhattan(point, centres[k]))
            sums[nearest][0] += point[0]
            sums[nearest][1] += point[1]
            sums[nearest][2] += 1
        centres = [(s[0] / s[2], s[1] / s[2]) if s[2] else c for s, c in zip(sums, centres)]
    return centres


def shares(weights, total):
    """Largest-remainder split of total over weights, at least one each."""
    whole = sum(weights.values())
    exact = {name: total * weight / whole for name, weight in weights.items()}
    counts = {name: max(1, int(value)) for name, value in exact.items()}
    order = sorted(exact, key=lambda name: exact[name] - int(exact[name]), reverse=True)
    for name in order:
        if sum(counts.values()) >= total:
            break
        counts[name] += 1
    return counts


# ---------------------------------------------------------------------------
# Packing
# ---------------------------------------------------------------------------
def pack(centre, cells, runs, site, units):
    """Places each cell in the free run nearest the centre.

    runs holds [x1, x2, y, orient] in database units and is split as cells
    are placed. Returns the placements or None."""
    placements = []
    cx, cy = centre[0] * units, centre[1] * units
    for name, master, width_sites in cells:
        pad = TIE_PADDING_SITES if master == KIT + "conb_1" else 0
        need = (width_sites + 2 * pad) * site
        best = None
        for index, (x1, x2, y, orient) in enumerate(runs):
            if x2 - x1 < need:
                continue
            # the place in the run nearest the centre, on the site grid
            start = min(max(cx - need / 2, x1), x2 - need)
            start = x1 + round((start - x1) / site) * site
            start = min(max(start, x1), x2 - need)
            cost = abs(start + need / 2 - cx) + abs(y - cy)
            if best is None or cost < best[0]:
                best = (cost, index, start)
        if best is None:
            return None
        _, index, start = best
        x1, x2, y, orient = runs[index]
        placements.append((name, master, start + pad * site, y, orient))
        pieces = [[x1, start, y, orient], [start + need, x2, y, orient]]
        runs[index:index + 1] = [piece for piece in pieces if piece[1] - piece[0] >= site]
    return placements


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO stage's routed DEF")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="output: the islands for the layout script")
    parser.add_argument("--report", required=True, help="output: the plan's figures")
    arguments = parser.parse_args()

    classes = read_classes(arguments.lefs)
    sizes = read_sizes(arguments.lefs)
    layout = read_def(arguments.def_file, sizes, classes)
    units = layout["units"]
    site = layout["site"]
    components = layout["components"]
    if not components or not site:
        print("spare plan: no components or rows in %s" % arguments.def_file)
        return 1

    # Units: each fence's group, and the channels for the rest
    unit_of = {}
    fences = {}
    for group, (region, members) in layout["groups"].items():
        fences[group] = [tuple(v / units for v in box) for box in layout["regions"][region]]
        for member in members:
            unit_of[member] = group
    design = defaultdict(list)
    fills = []
    tie_edges = set()
    for name, (master, x, y, orient) in components.items():
        kind = classes.get(master, "CORE")
        width, height = sizes[master]
        if master == KIT + "conb_1":
            tie_edges.update({(y, x), (y, x + round(width * units))})
        if kind == "CORE SPACER":
            fills.append((y, x, x + round(width * units), orient))
            continue
        if not kind.startswith("CORE") or kind == "CORE WELLTAP" or name.startswith(PREFIX):
            continue
        design[unit_of.get(name, "channels")].append((x / units + width / 2, y / units + height / 2))
    design_cells = sum(len(points) for points in design.values())

    # Clearances
    clock_cells = set()
    for instances in layout["clock_nets"]:
        for instance in instances:
            master = components.get(instance, ("",))[0]
            if master.startswith(KIT) and not CLOCK_SINK.match(master):
                clock_cells.add(instance)
    clock_boxes = []
    for instance in clock_cells:
        master, x, y, _ = components[instance]
        width, height = sizes[master]
        clock_boxes.append((x / units, y / units, x / units + width, y / units + height))
    clock_grid = Grid(clock_boxes, 50.0)
    gray_grid = Grid([tuple(v / units for v in box) for box in layout["gray_boxes"]], 50.0)

    # Free runs of fill, each row's fill cells joined where they abut
    rows = defaultdict(list)
    for y, x1, x2, orient in fills:
        rows[(y, orient)].append((x1, x2))
    free_runs = []
    for (y, orient), spans in rows.items():
        spans.sort()
        start, end = spans[0]
        for x1, x2 in spans[1:]:
            if x1 == end:
                end = x2
            else:
                free_runs.append([start, end, y, orient])
                start, end = x1, x2
        free_runs.append([start, end, y, orient])
    # A run that abuts a tie cell leaves it its padding site.
    for run in free_runs:
        if (run[2], run[0]) in tie_edges:
            run[0] += site * TIE_PADDING_SITES
        if (run[2], run[1]) in tie_edges:
            run[1] -= site * TIE_PADDING_SITES
    free_runs = [run for run in free_runs if run[1] > run[0]]
    row_height = round(2.72 * units)

    # Runs are cut where a clock wire or via lies over them on the pins'
    # layers, on whole sites.
    bin_size = 20000
    clock_wires = defaultdict(list)
    for box in layout["clock_boxes"]:
        for gx in range(box[0] // bin_size, box[2] // bin_size + 1):
            for gy in range(box[1] // bin_size, box[3] // bin_size + 1):
                clock_wires[(gx, gy)].append(box)
    cut_runs = []
    for x1, x2, y, orient in free_runs:
        covers = set()
        for gx in range(x1 // bin_size, x2 // bin_size + 1):
            for gy in range(y // bin_size, (y + row_height) // bin_size + 1):
                for box in clock_wires.get((gx, gy), ()):
                    if box[0] < x2 and box[2] > x1 and box[1] < y + row_height and box[3] > y:
                        covers.add(box)
        start = x1
        for box in sorted(covers):
            left = x1 + ((box[0] - x1) // site) * site
            right = x1 + -(-(box[2] - x1) // site) * site
            if left > start:
                cut_runs.append([start, min(left, x2), y, orient])
            start = max(start, right)
        if start < x2:
            cut_runs.append([start, x2, y, orient])
    free_runs = [run for run in cut_runs if run[1] - run[0] >= site]
    free = defaultdict(list)
    for run in free_runs:
        box = (run[0] / units, run[2] / units, run[1] / units, (run[2] + row_height) / units)
        if clock_grid.near(box, CLOCK_CLEARANCE) or gray_grid.near(box, GRAY_CLEARANCE):
            continue
        owner = "channels"
        for group, boxes in fences.items():
            if inside(box, boxes):
                owner = group
                break
        else:
            if any(touches(box, boxes) for boxes in fences.values()):
                continue
        free[owner].append(run)

    # Island mix in sites
    cells = []
    for kind, master in MIX:
        width = sizes[KIT + master][0]
        cells.append((kind, KIT + master, round(width * units) // site))
    cells.sort(key=lambda cell: -cell[2])
    island_cells = len(MIX)
    planned = round(SHARE * design_cells / island_cells)
    allotment = shares({unit: len(points) for unit, points in design.items()}, planned)

    # Centres, packing, then islands added where the reach is short
    def plan(allotment):
        usable = {unit: [list(run) for run in runs] for unit, runs in free.items()}
        islands = []

        def place_island(unit, centre):
            runs = usable[unit]
            nearby = [run for run in runs
                      if abs(run[2] / units - centre[1]) <= SEARCH_RADIUS
                      and run[0] / units <= centre[0] + SEARCH_RADIUS and run[1] / units >= centre[0] - SEARCH_RADIUS]
            placements = pack(centre, cells, nearby, site, units)
            if placements is None:
                return False
            taken = [run for run in runs if not (abs(run[2] / units - centre[1]) <= SEARCH_RADIUS
                     and run[0] / units <= centre[0] + SEARCH_RADIUS and run[1] / units >= centre[0] - SEARCH_RADIUS)]
            usable[unit] = taken + nearby
            xs = [p[2] / units for p in placements]
            widths = {master: sizes[master][0] for _, master, _ in cells}
            x2s = [p[2] / units + widths[p[1]] for p in placements]
            ys = [p[3] / units for p in placements]
            box = (min(xs), min(ys), max(x2s), max(ys) + 2.72)
            islands.append({"unit": unit, "centre": ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2),
                            "box": box, "cells": placements})
            return True

        def place_near(unit, centre):
            for step in range(0, 8):
                for dx, dy in ((0, 0), (1, 0), (-1, 0), (0, 1), (0, -1)) if step else ((0, 0),):
                    trial = (centre[0] + dx * step * 15.0, centre[1] + dy * step * 15.0)
                    if place_island(unit, trial):
                        return True
            return False

        # Where the unit has no room, the nearest fence with room takes the
        # island.
        def place_any(unit, point):
            others = sorted((other for other in fences if other != unit),
                            key=lambda other: min(manhattan(point, (min(max(point[0], f[0]), f[2]),
                                                                    min(max(point[1], f[1]), f[3])))
                                                  for f in fences[other]))
            return any(place_near(candidate, point) for candidate in [unit] + others[:2])

        failed = []
        for unit in sorted(design):
            for centre in kmeans(design[unit], allotment[unit]):
                if not place_any(unit, centre):
                    failed.append((unit, centre))

        points = [(unit, point) for unit, unit_points in design.items() for point in unit_points]
        distance = [1e9] * len(points)

        def update(island):
            for index, (_, point) in enumerate(points):
                distance[index] = min(distance[index], manhattan(point, island["centre"]))

        for island in islands:
            update(island)
        added = 0
        while True:
            index = max(range(len(points)), key=distance.__getitem__)
            if distance[index] <= REACH_AIM:
                break
            unit, point = points[index]
            # The new centre covers the farthest cell and as many other
            # uncovered cells of its unit as it can.
            short = [other for other, d in zip(points, distance)
                     if d > REACH_AIM and other[0] == unit and manhattan(other[1], point) <= REACH_AIM]
            sample = short[::max(1, len(short) // 200)]
            point = max(sample, key=lambda candidate: sum(
                1 for other in sample if manhattan(other[1], candidate[1]) <= REACH_AIM))[1]
            if not place_any(unit, point):
                failed.append((unit, point))
                break
            update(islands[-1])
            added += 1
        reach = max(distance)

        return islands, failed, added, reach

    # A unit whose reach asks for more islands than its share keeps them,
    # and the other units share the rest of the planned count.
    islands, failed, added, reach = plan(allotment)
    needed = defaultdict(int)
    for island in islands:
        needed[island["unit"]] += 1
    bound = {unit for unit in design if needed[unit] > allotment[unit]}
    if bound:
        rest = max(planned - sum(needed[unit] for unit in bound), len(design) - len(bound))
        allotment = shares({unit: len(points) for unit, points in design.items() if unit not in bound}, rest)
        allotment.update({unit: needed[unit] for unit in bound})
        islands, failed, added, reach = plan(allotment)

    # Names and outputs
    islands.sort(key=lambda island: (island["unit"], island["centre"][1], island["centre"][0]))
    with open(arguments.tcl, "w") as handle:
        handle.write("# Generated by flow/spare_plan.py from %s\n" % arguments.def_file)
        handle.write("set spare_islands {\n")
        for number, island in enumerate(islands):
            group = "" if island["unit"] == "channels" else island["unit"]
            handle.write("    {%s%03d {%s} %.3f %.3f {\n" % (PREFIX, number, group, *island["centre"]))
            for kind, master, x, y, orient in island["cells"]:
                handle.write("        {%s%03d_%s %s %d %d %s}\n" % (PREFIX, number, kind, master, x, y, orient))
            handle.write("    }}\n")
        handle.write("}\n")

    area = sum(sizes[master][0] * sizes[master][1] for _, master, _ in cells)
    spreads = sorted(max(manhattan(island["centre"], ((p[2] / units), p[3] / units)) for p in island["cells"])
                     for island in islands)
    counts = defaultdict(int)
    for island in islands:
        counts[island["unit"]] += 1
    with open(arguments.report, "w") as handle:
        def say(text):
            print(text)
            handle.write(text + "\n")
        say("design cells: %d" % design_cells)
        say("island: %d cells, %.1f um2" % (island_cells, area))
        say("islands planned at %.0f%%: %d; added for reach: %d; placed: %d; not placed: %d"
            % (100 * SHARE, planned, added, len(islands), len(failed)))
        say("spare cells: %d, %.0f um2" % (len(islands) * island_cells, len(islands) * area))
        say("worst reach: %.1f um (limit %.0f)" % (reach, REACH_LIMIT))
        say("island spread, centre to a cell's corner: median %.1f um, widest %.1f um"
            % (spreads[len(spreads) // 2], spreads[-1]))
        for unit in sorted(design):
            say("  %-14s %6d cells %3d islands (%d allotted)" % (unit, len(design[unit]), counts[unit], allotment[unit]))
        for unit, centre in failed:
            say("  not placed: %s near %.1f %.1f" % (unit, *centre))
    return 0 if not failed and reach <= REACH_LIMIT else 1


if __name__ == "__main__":
    sys.exit(main())
