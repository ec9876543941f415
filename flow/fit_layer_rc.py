#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# fit_layer_rc.py : per-layer wire RC fitted to an extracted layout
# ---------------------------------------------------------------------------
"""Fit resistance and capacitance per micron of each routing layer.

Reads a routed DEF and a SPEF extracted from it, measures each signal net's
wire length on every layer, and fits the net's total capacitance and summed
segment resistance as a linear function of those lengths and its via count.
Writes the per-layer values as OpenROAD set_layer_rc and set_wire_rc
commands, for the flow's estimates before routing.
"""

import argparse
import re
import sys

import numpy

LAYERS = ("met1", "met2", "met3", "met4")
MIN_LENGTH = 20.0          # um of wire for a net to join the fit


def read_def_wires(path):
    """net -> (lengths by layer in um, via count)."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    nets_text = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M).group(1)
    wires = {}
    clock_lengths = dict.fromkeys(LAYERS, 0.0)
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", nets_text, re.S | re.M):
        name, rest = match.groups()
        if "+ USE POWER" in rest or "+ USE GROUND" in rest:
            continue
        clock = "+ USE CLOCK" in rest
        lengths = dict.fromkeys(LAYERS, 0.0)
        vias = 0
        for segment in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)(.*?)(?=(?:\bNEW\b|$))", rest, re.S):
            layer, body = segment.groups()
            points = []
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", body.split("RECT")[0]):
                last = points[-1] if points else (0.0, 0.0)
                points.append((last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)))
            for first, second in zip(points, points[1:]):
                if layer in lengths:
                    lengths[layer] += (abs(first[0] - second[0]) + abs(first[1] - second[1])) / units
            tail = body.split(")")[-1].strip().split()
            if tail and not tail[0].startswith(("RECT", "+")) and re.match(r"\w", tail[0]):
                vias += 1
        if clock:
            for layer in LAYERS:
                clock_lengths[layer] += lengths[layer]
        else:
            wires[name] = (lengths, vias)
    return wires, clock_lengths


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """net -> (total capacitance in pF, summed resistance in ohm)."""
    names = {}
    totals = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1]
                    continue
                if line.startswith("*D_NET") or line.startswith("*PORTS"):
                    section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                current = plain(names.get(fields[1], fields[1]))
                totals[current] = [float(fields[2]), 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN", "*END")):
                section = None
                if line.startswith("*END"):
                    current = None
            elif section == "res" and current is not None:
                fields = line.split()
                if len(fields) == 4:
                    totals[current][1] += float(fields[3])
    return totals


def fit(rows, values):
    matrix = numpy.array(rows)
    target = numpy.array(values)
    solution, _, _, _ = numpy.linalg.lstsq(matrix, target, rcond=None)
    predicted = matrix @ solution
    error = numpy.abs(predicted - target) / numpy.maximum(target, 1e-12)
    return solution, float(numpy.median(error))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--source", required=True, help="what the SPEF is, for the output's header")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    wires, clock_lengths = read_def_wires(args.def_file)
    extracted = read_spef(args.spef)

    rows = []
    capacitances = []
    resistances = []
    for name, (lengths, vias) in wires.items():
        total = sum(lengths.values())
        parasitics = extracted.get(plain(name))
        if total < MIN_LENGTH or parasitics is None:
            continue
        rows.append([lengths[layer] for layer in LAYERS] + [vias])
        capacitances.append(parasitics[0])
        resistances.append(parasitics[1])
    if len(rows) < 1000:
        sys.exit(f"fit_layer_rc.py: only {len(rows)} nets matched between the DEF and the SPEF")

    capacitance, capacitance_error = fit(rows, capacitances)
    resistance, resistance_error = fit(rows, resistances)
    if min(capacitance[:len(LAYERS)]) <= 0 or min(resistance[:len(LAYERS)]) <= 0:
        sys.exit(f"fit_layer_rc.py: a layer fitted to no positive value: C {capacitance} R {resistance}")

    signal_lengths = dict.fromkeys(LAYERS, 0.0)
    for lengths, _ in wires.values():
        for layer in LAYERS:
            signal_lengths[layer] += lengths[layer]

    def average(values, lengths):
        total = sum(lengths.values())
        return sum(values[index] * lengths[layer] for index, layer in enumerate(LAYERS)) / total

    lines = [
        "# " + "-" * 75,
        "# layer_rc.tcl : wire RC per layer for the flow's estimates",
        "# " + "-" * 75,
        "# Generated by flow/fit_layer_rc.py; edit by running it again.",
        f"# Fitted over {len(rows)} signal nets of {args.source}.",
        f"# Median error of a net's total: capacitance {100 * capacitance_error:.1f}%,"
        f" resistance {100 * resistance_error:.1f}%.",
        "# Capacitance in pF/um, resistance in kohm/um.",
        "",
    ]
    for index, layer in enumerate(LAYERS):
        lines.append(f"set_layer_rc -layer {layer} -capacitance {capacitance[index]:.5e}"
                     f" -resistance {resistance[index] / 1000:.5e}")
    lines += [
        "",
        "# Vias as the kit's platform gives them",
        "set_layer_rc -via mcon -resistance 9.249146E-3",
        "set_layer_rc -via via  -resistance 4.5E-3",
        "set_layer_rc -via via2 -resistance 3.368786E-3",
        "set_layer_rc -via via3 -resistance 0.376635E-3",
        "set_layer_rc -via via4 -resistance 0.00580E-3",
        "",
        "# Before routing a net's layers are unknown, so signal and clock wires",
        "# take the averages over the layers, weighted by the wire that each",
        "# carried in the fitted layout.",
        f"set_wire_rc -signal -capacitance {average(capacitance, signal_lengths):.5e}"
        f" -resistance {average(resistance, signal_lengths) / 1000:.5e}",
        f"set_wire_rc -clock  -capacitance {average(capacitance, clock_lengths):.5e}"
        f" -resistance {average(resistance, clock_lengths) / 1000:.5e}",
        "",
    ]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines[4:6] + lines[8:8 + len(LAYERS)] + lines[-4:-1]))
    print("wire by layer, signal:", {layer: round(value / 1000) for layer, value in signal_lengths.items()},
          "clock:", {layer: round(value / 1000) for layer, value in clock_lengths.items()}, "mm")


if __name__ == "__main__":
    main()
