#!/usr/bin/env python3
"""Worst supply current on each layer of the grid against the kit's electromigration limits."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

NETS = ("VDD", "VSS")

# Narrowest supply wire of each layer: Metal1 rails, the SRAMs' Metal4 pins,
# the core's Metal5 straps and the TopMetal1 straps
WIDTH_UM = {"Metal1": 0.44, "Metal4": 2.81, "Metal5": 1.0, "TopMetal1": 2.1}

# Fewest cuts of any supply via array in the final DEF: 1 x 2 in every via of
# a rail's stack, and 1 x 2 from Metal5 to TopMetal1. TopVia2 is the chip's,
# 5 cuts a crossing.
CUTS = {"Via1": 2, "Via2": 2, "Via3": 2, "Via4": 2, "TopVia1": 2, "TopVia2": 5}
VIA_BELOW = {"Metal1": "Via1", "Metal2": "Via2", "Metal3": "Via3", "Metal4": "Via4", "Metal5": "TopVia1"}
STACK = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

# SG13G2 Process Specification, section 2.15: mA/um for wires, mA a cut for vias
LIMIT_MA = {
    "Metal1": 1.0, "Metal4": 2.0, "Metal5": 2.0, "TopMetal1": 15.0,
    "Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4, "TopVia2": 10.0,
}

# The solver feeds each source point at the nearest TopMetal1 node of its strap
SOURCE_REACH_UM = 10.0


def fail(message):
    sys.exit(f"check_power_em: {message}")


def read_sources(path):
    points = defaultdict(list)
    net = None
    with open(path) as handle:
        for line in handle:
            start = re.match(r"sources\.(\w+)\s*=", line)
            if start:
                net = start.group(1)
            point = re.search(r'\["TopMetal1",\s*([-\d.]+),\s*([-\d.]+)\]', line)
            if point:
                points[net].append((float(point.group(1)), float(point.group(2))))
    return points


def read_segments(path):
    worst = {}
    top_nodes = defaultdict(float)
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or len(header) != 7 or header[6] != "Current":
            fail(f"{path} has no current header")
        count = 0
        for row in rows:
            if len(row) != 7 or row[0] not in STACK or row[3] not in STACK:
                fail(f"unread line in {path}: {','.join(row)}")
            lower, upper = sorted((row[0], row[3]), key=STACK.index)
            if lower == upper:
                element = lower
            elif STACK.index(upper) == STACK.index(lower) + 1:
                element = VIA_BELOW[lower]
            else:
                fail(f"segment between {row[0]} and {row[3]} in {path}")
            current_ma = abs(float(row[6])) * 1e3
            if current_ma > worst.get(element, (0.0, None))[0]:
                worst[element] = (current_ma, row)
            if row[0] == "TopMetal1":
                top_nodes[(float(row[1]), float(row[2]))] += current_ma
            if row[3] == "TopMetal1":
                top_nodes[(float(row[4]), float(row[5]))] += current_ma
            count += 1
    if count == 0:
        fail(f"{path} has no segment")
    return worst, top_nodes


def crossing_currents(sources, top_nodes):
    """Current of each source point: the segments that leave its node, vias down included."""
    by_strap = defaultdict(list)
    for x, y in top_nodes:
        by_strap[x].append(y)
    currents = []
    for x, y in sources:
        nearest = min(by_strap.get(x, []), key=lambda node: abs(node - y), default=None)
        if nearest is None or abs(nearest - y) > SOURCE_REACH_UM:
            fail(f"no TopMetal1 node within {SOURCE_REACH_UM} um of the source at ({x}, {y})")
        currents.append((top_nodes[(x, nearest)], [f"{x:.4f}", f"{y:.4f}"]))
    return currents


def judge(net, element, current_ma, where):
    if element in WIDTH_UM:
        load = current_ma / WIDTH_UM[element]
        unit = "mA/um"
    else:
        load = current_ma / CUTS[element]
        unit = "mA/cut"
    margin = LIMIT_MA[element] / load if load > 0 else float("inf")
    shown = f"{margin:8.1f}" if margin < 1e4 else "  > 10^4"
    verdict = "pass" if load <= LIMIT_MA[element] else "FAIL"
    print(f"check_power_em: {net} {element:9} {current_ma:9.4f} mA {load:9.4f} {unit:6} "
          f"limit {LIMIT_MA[element]:5.2f} margin {shown} at ({where[0]}, {where[1]}) {verdict}")
    return verdict == "pass"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_folder", help="sign-off's ir folder with NET.current.csv")
    parser.add_argument("--sources", help="the power.sources list, to judge the chip's vias at each crossing")
    args = parser.parse_args()

    sources = read_sources(args.sources) if args.sources else {}
    passed = True
    for net in NETS:
        worst, top_nodes = read_segments(Path(args.ir_folder) / f"{net}.current.csv")
        for element, (current_ma, row) in sorted(worst.items()):
            if element not in LIMIT_MA:
                print(f"check_power_em: {net} {element}: no width, cut count or limit known, FAIL")
                passed = False
                continue
            passed &= judge(net, element, current_ma, (row[1], row[2]))
        if args.sources:
            if not sources.get(net):
                fail(f"{args.sources} has no sources of {net}")
            currents = crossing_currents(sources[net], top_nodes)
            total = sum(current for current, _ in currents)
            print(f"check_power_em: {net} {len(currents)} crossings carry {total:.3f} mA in all")
            current_ma, where = max(currents)
            passed &= judge(net, "TopVia2", current_ma, where)
    print("check_power_em: " + ("PASS" if passed else "FAIL"))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
