#!/usr/bin/env python3
"""Extracted capacitance and resistance per micron of each routing layer, fitted over a layout.

Reads a routed DEF (each net's wire length on M1 to M7 and its count of
vias) and a SPEF of the same layout (each net's total capacitance and the
sum of its resistors), and fits by least squares
C_net = sum over layers of c_layer * length_layer, separately for the
top's trunk nets (clock_trunk_*) and for all other nets of at least
--min-um of wire. Pin capacitance is not in a SPEF net's total, so the
fit is of wire and coupling capacitance alone. The resistors' sum is
fitted the same way, R_net = sum of r_layer * length_layer + r_via * vias:
for a net of two pins it is the wire's resistance, for a tree the sum
over its branches. The figures are what the flow's layer and clock wire
settings should follow.

    layer_rc_fit.py final.def SS.spef [--min-um 20]

Needs numpy. Exits 1 if no net of the DEF is found in the SPEF.
"""
import argparse
import re
import sys

import numpy

LAYERS = 7
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
SEGMENT = re.compile(r"(?:\+ ROUTED|NEW)\s+M(\d)\s*(?:TAPER\s*)?(.*)")
VIA = re.compile(r"\)\s+([A-Za-z]\w*)\s*(?:$|\()")


def read_def(path):
    units = None
    lengths = {}
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                lengths[net] = [0.0] * (LAYERS + 1)
                continue
            if net is None:
                continue
            match = SEGMENT.match(text)
            if match:
                level = int(match.group(1))
                rest = match.group(2)
                points = POINT.findall(rest)
                if "RECT" not in rest:
                    lengths[net][LAYERS] += len(VIA.findall(rest))
                if level <= LAYERS and len(points) >= 2 and "RECT" not in rest:
                    (x0, y0), (x1, y1) = points[0], points[1]
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    lengths[net][level - 1] += (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / units
            if text.endswith(";"):
                net = None
    if units is None:
        sys.exit("layer_rc_fit: no UNITS line in " + path)
    return lengths


def read_spef(path):
    names = {}
    totals = {}
    resistances = {}
    scale = None
    ohms = None
    in_map = False
    in_res = False
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                ohms = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map:
                parts = line.split()
                if len(parts) == 2 and parts[0].startswith("*") and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1].replace("\\", "")
                elif line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                if scale is None:
                    sys.exit("layer_rc_fit: no *C_UNIT before the first net")
                parts = line.split()
                net = names.get(parts[1], parts[1].replace("\\", ""))
                totals[net] = float(parts[2]) * scale
                resistances[net] = 0.0
                in_res = False
            elif line.startswith("*RES"):
                if ohms is None:
                    sys.exit("layer_rc_fit: no *R_UNIT before the first resistor")
                in_res = True
            elif line.startswith("*END"):
                in_res = False
            elif in_res and net is not None:
                parts = line.split()
                if len(parts) >= 4:
                    resistances[net] += float(parts[3]) * ohms
    return totals, resistances


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("spef")
    parser.add_argument("--min-um", type=float, default=20.0)
    args = parser.parse_args()
    lengths = read_def(args.def_file)
    totals, resistances = read_spef(args.spef)
    groups = {"signal": ([], [], []), "trunk": ([], [], [])}
    for net, row in lengths.items():
        if net not in totals or sum(row[:LAYERS]) < args.min_um:
            continue
        group = groups["trunk" if net.startswith("clock_trunk") else "signal"]
        group[0].append(row)
        group[1].append(totals[net])
        group[2].append(resistances[net])
    if not groups["signal"][0] and not groups["trunk"][0]:
        sys.exit("layer_rc_fit: no net of the DEF found in the SPEF")
    for name, (rows, values, ohm_values) in groups.items():
        if len(values) < LAYERS + 1:
            print("%-6s %d nets, too few to fit" % (name, len(values)))
            continue
        full = numpy.array(rows)
        matrix = full[:, :LAYERS]
        fit = numpy.linalg.lstsq(matrix, numpy.array(values), rcond=None)[0]
        print("%-6s %d nets; fF/um on M1 to M7: %s" % (name, len(values), " ".join("%.3f" % c for c in fit)))
        fit = numpy.linalg.lstsq(full, numpy.array(ohm_values), rcond=None)[0]
        print("       ohm/um on M1 to M7: %s; ohm a via: %.1f" % (" ".join("%.1f" % r for r in fit[:LAYERS]), fit[LAYERS]))
        print("       wire length on M1 to M7 (um): %s; vias %d" % (" ".join("%.0f" % v for v in matrix.sum(0)), full[:, LAYERS].sum()))


if __name__ == "__main__":
    main()
