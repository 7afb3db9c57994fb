#!/usr/bin/env python3
# ============================================================================
# eco_wire_lengths.py
# Routed length of every net that a late change ECO made, from its DEF
# ============================================================================
#
# python3 eco_wire_lengths.py FINAL.def REPORT
#
# Sums the centre-line segments of each eco_* net's routing in the DEF
# (vias and patches count 0) and lists the nets longest first with their
# driver. A net without routing, or a routing statement in no form that
# OpenROAD writes, stops the script.

import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def fail(message):
    sys.exit("eco_wire_lengths: " + message)


def main(def_path, report_path):
    text = open(def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M)
    start = re.search(r"^NETS (\d+) ;$", text, re.M)
    end = text.find("\nEND NETS")
    if not units or not start or end < start.end():
        fail(f"{def_path} has no units or no NETS section")
    dbu = int(units.group(1))
    lengths = {}
    for statement in text[start.end():end].split(";"):
        statement = statement.strip()
        if not statement.startswith("- eco_"):
            continue
        name = statement.split()[1].replace("\\", "")
        driver = None
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
            if pin in ("Y", "QN", "Q", "CON", "SN"):
                driver = f"{instance.replace(chr(92), '')}/{pin}"
        if "+ ROUTED" not in statement:
            fail(f"net {name} has no routing")
        total = 0
        for path in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            path = path.split("+")[0]
            if not re.match(r"\s*\w+", path):
                fail(f"net {name}: routing not read: {path.strip()[:60]}")
            points, last = [], None
            for x, y in POINT.findall(path):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                points.append((x, y))
                last = (x, y)
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                total += abs(x1 - x0) + abs(y1 - y0)
        lengths[name] = (total / dbu, driver)
    if not lengths:
        fail(f"{def_path} holds no eco_* net")
    with open(report_path, "w") as report:
        report.write(f"Routed length of the ECO's nets, from {def_path}\n")
        report.write(f"  {'net':40s} {'length, um':>10s}  driver\n")
        for name, (length, driver) in sorted(lengths.items(), key=lambda item: -item[1][0]):
            report.write(f"  {name:40s} {length:10.1f}  {driver}\n")
    print(f"eco_wire_lengths: {len(lengths)} nets, longest {max(lengths.values())[0]:.1f} um")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: eco_wire_lengths.py FINAL.def REPORT")
    main(*sys.argv[1:3])
