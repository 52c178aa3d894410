#!/usr/bin/env python3
"""Capacitance per unit length by layer, from a routed database and its extraction."""

import re
import statistics
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def net_capacitance(spef_path):
    text = open(spef_path).read()
    header = text.split("*D_NET", 1)[0]
    names = {}
    for line in header.splitlines():
        parts = line.split(" ", 1)
        if len(parts) == 2 and parts[0].startswith("*") and parts[0][1:].isdigit():
            names[parts[0]] = parts[1].strip()
    scale = 1.0
    unit = re.search(r"^\*C_UNIT\s+(\S+)\s+(\S+)", text, re.M)
    if unit:
        scale = float(unit.group(1)) * {"PF": 1.0, "FF": 1e-3}[unit.group(2).upper()]
    totals = {}
    for match in re.finditer(r"^\*D_NET (\S+) (\S+)", text, re.M):
        name = names.get(match.group(1), match.group(1)).replace("\\", "")
        totals[name] = float(match.group(2)) * scale
    return totals


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: fit_layer_rc.py LENGTHS_CSV SPEF")
    totals = net_capacitance(sys.argv[2])
    rows = []
    with open(sys.argv[1]) as handle:
        next(handle)
        for line in handle:
            fields = line.rstrip("\n").split(",")
            name = fields[0].replace("\\", "")
            if name in totals:
                rows.append((totals[name], [float(value) for value in fields[1:]]))
    if not rows:
        sys.exit("fit_layer_rc: no net of the lengths file is in the SPEF")

    # Take nets of 200 um or more that run at least 85% on one layer, so pin loads hardly count
    print("layer   nets  capacitance (pF/um, pins included)")
    found = 0
    for index, layer in enumerate(LAYERS):
        ratios = [total / sum(lengths) for total, lengths in rows
                  if sum(lengths) >= 200 and lengths[index] >= 0.85 * sum(lengths)]
        if ratios:
            found += 1
            print(f"{layer:7} {len(ratios):5}  {statistics.median(ratios):.3e}")
    if not found:
        sys.exit("fit_layer_rc: no long net runs mostly on one layer")


if __name__ == "__main__":
    main()
