#!/usr/bin/env python3
"""Routed length of the nets that flow/write_word_nets.tcl lists, summed by
kind from the DEF's wiring: python3 flow/def_wire_length.py LAYOUT.def NETS.txt"""
import re
import sys


def main():
    layout, listing = sys.argv[1:3]
    kinds = {}
    header = ""
    with open(listing) as handle:
        for line in handle:
            if line.startswith("#"):
                header = line[1:].strip()
                continue
            kind, name = line.split(None, 1)
            kinds[name.strip()] = kind
    if not kinds:
        sys.exit(f"def_wire_length: FAIL no nets in {listing}")
    length = {"W": 0.0, "R": 0.0}
    count = {"W": 0, "R": 0}
    units = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    current = None
    in_nets = False
    with open(layout) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                current = text.split()[1]
                if current in kinds:
                    count[kinds[current]] += 1
                continue
            if current not in kinds or not ("ROUTED" in text or text.startswith("NEW")):
                continue
            last = None
            for match in point.finditer(text):
                x, y = match.group(1), match.group(2)
                if last is None:
                    last = (float(x), float(y))
                    continue
                here = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                length[kinds[current]] += abs(here[0] - last[0]) + abs(here[1] - last[1])
                last = here
    if units is None:
        sys.exit(f"def_wire_length: FAIL no units in {layout}")
    listed = {kind: sum(1 for value in kinds.values() if value == kind) for kind in length}
    for kind in length:
        if count[kind] != listed[kind]:
            sys.exit(f"def_wire_length: FAIL {listed[kind] - count[kind]} listed {kind} nets missing from {layout}")
    print(f"def_wire_length: {header}")
    print(f"def_wire_length: write word {length['W'] / units / 1000:.1f} mm on {count['W']} nets, "
          f"read data {length['R'] / units / 1000:.1f} mm on {count['R']} nets")


if __name__ == "__main__":
    main()
