#!/usr/bin/env python3
"""Per-layer wire RC of a routed block against its extraction.

python3 scripts/rc_correlation.py DEF SPEF

Reads the routed wires of every signal net from DEF (length per routing
layer) and the extracted total capacitance and summed resistance of the
same net from SPEF, and fits one capacitance and one resistance per unit
length for each layer by least squares over the nets of 10 um and more.
Prints each layer's fit beside the platform's value (setRC.tcl of the
asap7 platform, copied below as numbers), and the ratio of the extracted
totals to the platform's values on the same routed lengths.

The fitted values of the layers that carry most of the wire are set in
flow/top/top_rc.tcl, which names the run that they came from.
"""

import collections
import re
import sys

import numpy as np

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
# The platform's set_layer_rc values (kilohm/um as ohm/um, fF/um)
PLATFORM_C = {"M2": 0.184542, "M3": 0.153955, "M4": 0.189434, "M5": 0.171593, "M6": 0.176146, "M7": 0.147030}
PLATFORM_R = {"M2": 46.2311, "M3": 36.3251, "M4": 20.3083, "M5": 19.3005, "M6": 11.8619, "M7": 12.5311}
SHORTEST = 10.0


def fail(message):
    sys.exit(f"rc_correlation: {message}")


def def_lengths(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path} has no UNITS DISTANCE")
    dbu = float(units.group(1))
    start = text.find("\nNETS ")
    stop = text.find("\nEND NETS")
    if start < 0 or stop < 0:
        fail(f"{path} has no NETS section")
    lengths = {}
    for block in text[start:stop].split(";\n"):
        block = block.strip()
        if not block.startswith("-") or "ROUTED" not in block:
            continue
        name = block.split()[1].replace("\\", "")
        per_layer = collections.Counter()
        for segment in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            tokens = segment.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            i = 1
            while i < len(tokens):
                if tokens[i] == "(":
                    j = tokens.index(")", i)
                    point = tokens[i + 1:j]
                    x = point[0] if point[0] != "*" else points[-1][0]
                    y = point[1] if point[1] != "*" else points[-1][1]
                    points.append((x, y))
                    i = j + 1
                elif tokens[i] in ("RECT", "VIRTUAL", "+", "SHAPE", "STYLE"):
                    break
                else:
                    i += 1
            for a, b in zip(points, points[1:]):
                per_layer[layer] += (abs(int(a[0]) - int(b[0])) + abs(int(a[1]) - int(b[1]))) / dbu
        lengths[name] = per_layer
    if not lengths:
        fail(f"{path} has no routed net")
    return lengths


def spef_totals(path):
    names = {}
    caps = {}
    resistances = {}
    c_scale = None
    section = None
    net = None
    for line in open(path):
        if line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            c_scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            continue
        if line.startswith("*R_UNIT") and line.split()[2].upper() != "OHM":
            fail(f"{path}: resistance unit {line.split()[2]} is not handled")
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if section == "map":
            fields = line.split()
            if len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
                continue
            section = None
        if line.startswith("*D_NET"):
            _, key, cap = line.split()
            net = names.get(key, key).replace("\\", "")
            caps[net] = float(cap)
            resistances[net] = 0.0
            section = "net"
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*CAP") or line.startswith("*CONN"):
            section = "net"
        elif line.startswith("*END"):
            section = None
        elif section == "res":
            fields = line.split()
            if len(fields) != 4:
                fail(f"{path}: unparsed resistor line: {line.strip()}")
            resistances[net] += float(fields[3])
    if c_scale is None:
        fail(f"{path} has no *C_UNIT")
    if not caps:
        fail(f"{path} has no *D_NET")
    return {net: cap * c_scale for net, cap in caps.items()}, resistances


def main():
    if len(sys.argv) != 3:
        fail("usage: rc_correlation.py DEF SPEF")
    lengths = def_lengths(sys.argv[1])
    caps, resistances = spef_totals(sys.argv[2])
    rows, c_values, r_values = [], [], []
    for net, per_layer in lengths.items():
        if net not in caps or sum(per_layer.values()) < SHORTEST:
            continue
        rows.append([per_layer.get(layer, 0.0) for layer in LAYERS])
        c_values.append(caps[net])
        r_values.append(resistances[net])
    if len(rows) < 10 * len(LAYERS):
        fail(f"only {len(rows)} nets of {SHORTEST:.0f} um or more matched between DEF and SPEF")
    x = np.array(rows)
    c = np.array(c_values)
    r = np.array(r_values)
    c_fit = np.linalg.lstsq(x, c, rcond=None)[0]
    r_fit = np.linalg.lstsq(x, r, rcond=None)[0]
    print(f"nets of {SHORTEST:.0f} um and more: {len(rows)}")
    print(f"{'layer':5} {'length um':>10} {'C fF/um':>8} {'platform':>8} {'ratio':>6} {'R ohm/um':>9} {'platform':>8} {'ratio':>6}")
    for i, layer in enumerate(LAYERS):
        print(f"{layer:5} {x[:, i].sum():10.0f} {c_fit[i]:8.4f} {PLATFORM_C[layer]:8.4f} {c_fit[i] / PLATFORM_C[layer]:6.2f}"
              f" {r_fit[i]:9.2f} {PLATFORM_R[layer]:8.2f} {r_fit[i] / PLATFORM_R[layer]:6.2f}")
    platform_c = x @ np.array([PLATFORM_C[layer] for layer in LAYERS])
    platform_r = x @ np.array([PLATFORM_R[layer] for layer in LAYERS])
    fitted_c = x @ c_fit
    print(f"extracted/platform on routed lengths: C {c.sum() / platform_c.sum():.3f}, R {r.sum() / platform_r.sum():.3f}")
    print(f"extracted/fit on routed lengths: C {c.sum() / fitted_c.sum():.3f}")
    total = x.sum()
    print(f"length-weighted fit: C {float(c_fit @ x.sum(0)) / total:.4f} fF/um, R {float(r_fit @ x.sum(0)) / total:.2f} ohm/um")


if __name__ == "__main__":
    main()
