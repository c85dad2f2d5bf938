#!/usr/bin/env python3
"""Groups the endpoints that flow/grade_timing.tcl wrote by the unit and kind
of their worst path: python3 flow/grade_timing.py ENDPOINTS.txt [--below NS]"""
import argparse
import re
from collections import defaultdict


def unit(pin):
    name = pin.split("/")[0]
    if "/" not in pin:
        return "port " + re.sub(r"\[\d+\]$", "", name)
    match = re.match(r"(u_[a-z_]+)", name)
    return match.group(1) if match else "top"


def kind(start, end):
    if "/" not in start:
        return "input"
    if "/" not in end:
        return "output"
    if "u_macro/A_DOUT" in start:
        return "SRAM read"
    if "u_macro/" in end:
        return "SRAM " + re.sub(r"\[\d+\]$", "", end.split("/")[-1])
    return "register"


def register(pin):
    """Register name without the bit and the cell suffix."""
    name = pin.split("/")[0] if "/" in pin else pin
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints")
    parser.add_argument("--below", type=float, default=0.0)
    args = parser.parse_args()
    groups = defaultdict(list)
    period = None
    total = 0
    with open(args.endpoints) as source:
        for line in source:
            if line.startswith("# period"):
                period = float(line.split()[2])
                continue
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5:
                raise SystemExit(f"grade_timing: unparsed line: {line.rstrip()}")
            slack, start, end, start_clock, end_clock = float(fields[0]), *fields[1:]
            total += 1
            if slack >= args.below:
                continue
            key = (f"{start_clock}->{end_clock}", unit(start), unit(end), kind(start, end))
            groups[key].append((slack, register(start), register(end)))
    if period is None:
        raise SystemExit("grade_timing: no period line")
    count = sum(len(items) for items in groups.values())
    print(f"period {period} ns: {count} endpoints read below {args.below:+.3f} ns, of {total} listed within 1 ns")
    print(f"{'clocks':12} {'from':12} {'to':12} {'kind':16} {'ends':>5} {'worst':>7}  worst path")
    for key, items in sorted(groups.items(), key=lambda kv: min(kv[1])[0]):
        worst = min(items)
        print(f"{key[0]:12} {key[1]:12} {key[2]:12} {key[3]:16} {len(items):5d} {worst[0]:7.3f}  {worst[1]} -> {worst[2]}")


if __name__ == "__main__":
    main()
