# ============================================================================
# fit_parasitics.py : layer parasitics fitted to a routed extraction
# ============================================================================
"""Fit per-layer wire capacitance and resistance to an extracted SPEF.

Usage: fit_parasitics.py ROUTED.def EXTRACTED.spef

Each net's routed length on each layer (from the DEF) is set against its
extracted total capacitance and resistance (from the SPEF), and the layer
values come from a least-squares fit over the nets longer than 50 um. The
values in parasitics.tcl were made with this script on run r19.
"""
import collections
import re
import sys

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|(\S+)")


def routed_lengths(path):
    lengths = collections.defaultdict(collections.Counter)
    vias = collections.Counter()
    units = 1000
    in_nets = False
    net = None
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1]
                continue
            match = re.match(r"(?:\+\s*ROUTED|NEW)\s+(\S+)\s+(.*)", text)
            if not match:
                continue
            layer, rest = match.groups()
            last = None
            for x, y, word in POINT.findall(rest):
                if x:
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    if last is not None:
                        lengths[net][layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                    last = (x, y)
                elif word.lower().startswith("via"):
                    vias[net] += 1
    if not lengths:
        sys.exit(f"fit_parasitics.py: no routed nets in {path}")
    return lengths, vias


def extracted(path):
    names = {}
    capacitance = {}
    resistance = collections.Counter()
    section = None
    net = None
    with open(path) as file:
        for line in file:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map" and re.match(r"\*\d+\s", line):
                key, name = line.split()[:2]
                names[key] = name
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1]).replace("\\", "")
                capacitance[net] = float(fields[2])
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    resistance[net] += float(fields[3])
    if not capacitance:
        sys.exit(f"fit_parasitics.py: no nets in {path}")
    return capacitance, resistance


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lengths, vias = routed_lengths(sys.argv[1])
    capacitance, resistance = extracted(sys.argv[2])
    rows, caps, ress = [], [], []
    for net, cap in capacitance.items():
        by_layer = [lengths[net][layer] for layer in LAYERS] if net in lengths else None
        if by_layer is None or sum(by_layer) < 50:
            continue
        rows.append(by_layer + [vias[net]])
        caps.append(cap)
        ress.append(resistance[net])
    if len(rows) < 100:
        sys.exit(f"fit_parasitics.py: only {len(rows)} nets matched between DEF and SPEF")
    table = np.array(rows)
    cap_fit = np.linalg.lstsq(table[:, :5], np.array(caps), rcond=None)[0]
    res_fit = np.linalg.lstsq(table, np.array(ress), rcond=None)[0]
    print(f"nets fitted {len(rows)}")
    print(f"{'layer':10} {'length um':>12} {'cap fF/um':>10} {'res ohm/um':>11}")
    for index, layer in enumerate(LAYERS):
        print(f"{layer:10} {table[:, index].sum():12.0f} {cap_fit[index] * 1e3:10.4f} {res_fit[index]:11.4f}")
    print(f"{'via':10} {table[:, 5].sum():12.0f} {'':10} {res_fit[5]:11.2f}")
    print(f"vias per um {table[:, 5].sum() / table[:, :5].sum():.4f}")


if __name__ == "__main__":
    main()
