#!/usr/bin/env python3
"""Extracted R and C of the top's clock trunk nets against their pin distance.

Reads a routed top's DEF (cell places, net pins and the trunk's rule) and a
SPEF of the same layout, and prints, for each two-pin trunk net
(clock_trunk_NNN_net), the Manhattan distance between its two cells, the sum
of its resistors and its total capacitance, then a least-squares line
R = a * distance + b and C = c * distance + d over the nets of at least
--min-um. The tree stage's estimate of a trunk wire is set_wire_rc -clock
with one R and C per micron (TOP_TRUNK_WIRE_RC), so the line is what that
setting should follow.

    trunk_rc.py final.def SS.spef [--min-um 40]

Exits 1 if the DEF or SPEF holds no trunk net, or no net reaches --min-um.
"""
import argparse
import re
import sys

NET = re.compile(r"^\s+- (clock_trunk_\d+_net)\s")
COMPONENT = re.compile(r"^\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def read_def(path):
    units = None
    places = {}
    nets = {}
    section = None
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                break
            if section == "components":
                match = COMPONENT.match(line)
                if match and match.group(1).startswith("clock_trunk_"):
                    places[match.group(1)] = (int(match.group(3)), int(match.group(4)))
            elif section == "nets":
                match = NET.match(line)
                if match:
                    pins = re.findall(r"\( (\S+) (\S+) \)", line)
                    nets[match.group(1)] = [instance for instance, _ in pins]
    if units is None:
        sys.exit("trunk_rc: no UNITS line in " + path)
    return units, places, nets


def read_spef(path, wanted):
    """Sum of resistors (ohm) and total capacitance (fF) of each wanted net."""
    names = {}
    result = {}
    current = None
    section = None
    c_scale = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
                continue
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                if unit.upper() != "OHM" or float(value) != 1.0:
                    sys.exit("trunk_rc: resistance unit %s %s is not read" % (value, unit))
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                parts = line.split()
                if len(parts) == 2 and parts[0].startswith("*") and parts[0][1:].isdigit():
                    if parts[1] in wanted:
                        names[parts[0]] = parts[1]
                    continue
                if line.strip() == "":
                    continue
                section = None
            if line.startswith("*D_NET"):
                parts = line.split()
                current = names.get(parts[1], parts[1] if parts[1] in wanted else None)
                if current is not None:
                    if c_scale is None:
                        sys.exit("trunk_rc: no *C_UNIT before the first net")
                    result[current] = [0.0, float(parts[2]) * c_scale]
                section = "net"
                continue
            if current is None:
                continue
            if line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
            elif line.startswith("*"):
                section = "other"
            elif section == "res":
                parts = line.split()
                if len(parts) != 4:
                    sys.exit("trunk_rc: unparsed resistor line: " + line.strip())
                result[current][0] += float(parts[3])
    return result


def fit(points):
    count = len(points)
    sx = sum(x for x, _ in points)
    sy = sum(y for _, y in points)
    sxx = sum(x * x for x, _ in points)
    sxy = sum(x * y for x, y in points)
    slope = (count * sxy - sx * sy) / (count * sxx - sx * sx)
    return slope, (sy - slope * sx) / count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("spef")
    parser.add_argument("--min-um", type=float, default=40.0)
    args = parser.parse_args()

    units, places, nets = read_def(args.def_file)
    if not nets:
        sys.exit("trunk_rc: no clock_trunk net in " + args.def_file)
    parasitics = read_spef(args.spef, set(nets))
    rows = []
    for name, instances in sorted(nets.items()):
        if len(instances) != 2 or any(instance not in places for instance in instances):
            continue
        if name not in parasitics:
            sys.exit("trunk_rc: %s has no parasitics in %s" % (name, args.spef))
        (x1, y1), (x2, y2) = (places[instance] for instance in instances)
        distance = (abs(x1 - x2) + abs(y1 - y2)) / units
        rows.append((distance, parasitics[name][0], parasitics[name][1], name))
    long_rows = [row for row in rows if row[0] >= args.min_um]
    print("%-22s %10s %10s %10s %10s" % ("net", "um", "R ohm", "C fF", "ohm/um"))
    for distance, resistance, capacitance, name in sorted(long_rows):
        print("%-22s %10.1f %10.0f %10.2f %10.1f" % (name, distance, resistance, capacitance, resistance / distance))
    if len(long_rows) < 2:
        sys.exit("trunk_rc: fewer than two two-pin trunk nets of %.0f um or more" % args.min_um)
    r_slope, r_offset = fit([(row[0], row[1]) for row in long_rows])
    c_slope, c_offset = fit([(row[0], row[2]) for row in long_rows])
    print("%d two-pin trunk nets, %d of %.0f um or more" % (len(rows), len(long_rows), args.min_um))
    print("R = %.2f ohm/um * distance %+.0f ohm" % (r_slope, r_offset))
    print("C = %.4f fF/um * distance %+.2f fF" % (c_slope, c_offset))


if __name__ == "__main__":
    main()
