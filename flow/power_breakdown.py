#!/usr/bin/env python3
"""Power breakdown of the final layout from the instance power of flow/power_breakdown.tcl."""

import argparse
import collections
import csv
import re
import sys
from pathlib import Path

CLASSES = ["clock tree", "clock gates", "registers", "combinational", "buffers", "SRAMs"]


def fail(message):
    print(f"power_breakdown: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_tsv(path):
    if not path.exists():
        fail(f"{path} is missing")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def clock_rate(saif, scope):
    """Toggles of the clock port per period, from the activity file itself."""
    duration = None
    scale = None
    path = []
    with open(saif) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "(DURATION":
                duration = float(words[1].rstrip(")"))
            elif words[0] == "(TIMESCALE":
                units = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
                scale = float(words[1]) * units[words[2].rstrip(")")]
            elif words[0] == "(INSTANCE":
                path.append(words[1])
            elif words[0] == "(clk" and "/".join(path) == scope:
                toggles = int(re.search(r"\(TC (\d+)\)", line).group(1))
                if not duration or not scale:
                    fail(f"{saif} gives no duration before the clock")
                return toggles, duration * scale
    fail(f"{saif} has no clk under {scope}")


# Register names without the synthesis suffix and their bit indices
def register_name(instance):
    return re.sub(r"(\[\d+\])+$", "", instance.split("$")[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run_dir", type=Path)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # Activity: the core clock at the constraints' period, within 1%
    toggles, seconds = clock_rate(args.saif, args.scope)
    cycles = toggles / 2
    rate = cycles * args.period_ns * 1e-9 / seconds
    if abs(rate - 1.0) > 0.01:
        fail(f"clk in {args.saif} runs at {rate:.3f} times the rate of a {args.period_ns} ns period")

    kinds = {row["master"]: row["kind"] for row in read_tsv(args.run_dir / "masters.tsv")}
    instances = {}
    for row in read_tsv(args.run_dir / "instances.tsv"):
        powers = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        instances[row["instance"]] = {"master": row["master"], "kind": kinds[row["master"]],
                                      "internal": powers[0], "switching": powers[1], "leakage": powers[2],
                                      "total": powers[3]}

    # Connectivity
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    port_nets = {}
    for row in read_tsv(args.run_dir / "pins.tsv"):
        name, net = row["instance"], row["net"]
        if not name:
            port_nets[row["pin"]] = net
            if row["direction"] == "input":
                drivers[net].append(("", row["pin"], False))
            continue
        entry = (name, row["pin"], row["clock"] == "1")
        if row["direction"] == "output":
            drivers[net].append(entry)
            outputs[name].append(net)
        else:
            loads[net].append(entry)
            inputs[name].append(net)

    # The tool's own total must be the sum of the instances
    report = (args.run_dir / "power.rpt").read_text()
    match = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", report, re.MULTILINE)
    if not match:
        fail(f"no total in {args.run_dir / 'power.rpt'}")
    reported = [float(value) for value in match.groups()]
    summed = sum(item["total"] for item in instances.values())
    if abs(summed - reported[3]) > 0.005 * reported[3]:
        fail(f"instances add up to {summed * 1e3:.3f} mW, the report says {reported[3] * 1e3:.3f} mW")

    # Clock networks: from each clock port through buffers, inverters and
    # clock gates to the clock pins of registers and SRAMs
    clock_tree = set()
    gates = set()
    register_clock = {}
    stray = collections.Counter()
    for port in ("clk", "pclk"):
        queue = [(port_nets[port], None)]
        seen = set()
        while queue:
            net, gate = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin, clock_pin in loads[net]:
                kind = instances[name]["kind"]
                if kind in ("buffer", "inverter"):
                    clock_tree.add(name)
                    queue.extend((out, gate) for out in outputs[name])
                elif kind == "clock_gate" and clock_pin:
                    gates.add(name)
                    queue.extend((out, name) for out in outputs[name])
                elif kind == "register" and clock_pin:
                    register_clock[name] = (port, gate)
                elif kind == "memory" and clock_pin:
                    pass
                else:
                    stray[f"{instances[name]['master']}/{pin}"] += 1

    registers = [name for name, item in instances.items() if item["kind"] == "register"]
    unclocked = [name for name in registers if name not in register_clock]
    if unclocked:
        fail(f"{len(unclocked)} registers reached by no clock port, first {unclocked[0]}")

    for name, item in instances.items():
        kind = item["kind"]
        if kind == "memory":
            item["class"] = "SRAMs"
        elif kind == "clock_gate":
            item["class"] = "clock gates"
        elif kind == "register":
            item["class"] = "registers"
        elif name in clock_tree:
            item["class"] = "clock tree"
        elif kind in ("buffer", "inverter"):
            item["class"] = "buffers"
        else:
            item["class"] = "combinational"

    # Units: the top-level instance name. A cell that synthesis or the layout
    # named goes with the unit that most of its loads belong to, then with
    # that of its drivers. A clock cell whose loads are in several units
    # stays at the top.
    units = {}
    unit_names = {name.split(".")[0] for name in instances if name.startswith("u_")}
    for name in instances:
        spare = re.match(r"spare_(\w+?)_\d+_", name)
        if name.startswith("u_"):
            units[name] = name.split(".")[0]
        elif spare and f"u_{spare.group(1)}" in unit_names:
            units[name] = f"u_{spare.group(1)}"

    def vote(name, neighbours):
        counts = collections.Counter(units[other] for other in neighbours if other in units)
        if not counts:
            return None
        if instances[name]["class"] in ("clock tree", "clock gates") and len(counts) > 1:
            return "top"
        return counts.most_common(1)[0][0]

    for direction in ("loads", "drivers"):
        changed = True
        while changed:
            changed = False
            for name in instances:
                if name in units:
                    continue
                if direction == "loads":
                    neighbours = [load for net in outputs[name] for load, _, _ in loads[net]]
                else:
                    neighbours = [driver for net in inputs[name] for driver, _, _ in drivers[net]]
                unit = vote(name, neighbours)
                if unit:
                    units[name] = unit
                    changed = True
    for name in instances:
        units.setdefault(name, "top")

    total = sum(item["total"] for item in instances.values())
    lines = []

    def mw(watts):
        return f"{watts * 1e3:9.3f}"

    def uw(watts):
        return f"{watts * 1e6:10.1f}"

    lines.append("Power breakdown at the typical corner (1.20 V, 25 C)")
    lines.append("")
    lines.append(f"activity   {args.saif}, {cycles:.0f} cycles of clk in {seconds * 1e6:.1f} us")
    lines.append(f"total      {total * 1e3:.3f} mW (internal {reported[0] * 1e3:.3f}, switching "
                 f"{reported[1] * 1e3:.3f}, leakage {reported[2] * 1e3:.3f})")
    lines.append("")

    # By class
    lines.append("By class (mW)")
    lines.append(f"{'class':<38}{'cells':>7}{'internal':>10}{'switching':>10}{'total':>10}{'share':>8}")
    rows = []
    for name in CLASSES:
        members = [item for item in instances.values() if item["class"] == name]
        internal = sum(item["internal"] for item in members)
        switching = sum(item["switching"] for item in members)
        if name == "registers":
            rows.append(("registers, internal", len(members), internal, 0.0))
            rows.append(("registers, output switching", len(members), 0.0, switching))
            continue
        label = {"buffers": "other buffers and inverters", "clock tree": "clock tree (buffers, inverters, nets)"}
        rows.append((label.get(name, name), len(members), internal, switching))
    for label, count, internal, switching in rows:
        lines.append(f"{label:<38}{count:>7}{mw(internal)}{mw(switching)}{mw(internal + switching)}"
                     f"{(internal + switching) / total:8.1%}")
    leakage = sum(item["leakage"] for item in instances.values())
    lines.append(f"{'leakage, every cell':<38}{len(instances):>7}{'':>10}{'':>10}{mw(leakage)}{leakage / total:8.1%}")
    lines.append(f"{'total':<38}{len(instances):>7}{'':>10}{'':>10}{mw(total)}")
    lines.append("")
    lines.append("The clock tree's switching holds the clock pins of the registers, clock gates and SRAMs.")
    if stray:
        lines.append("Clock nets that also reach other pins: "
                     + ", ".join(f"{pin} ({count})" for pin, count in sorted(stray.items())))
    lines.append("")

    # By unit
    unit_list = sorted(set(units.values()), key=lambda unit: (unit == "top", unit))
    lines.append("By unit (mW; leakage separate; cells without a unit name go with their loads)")
    header = f"{'unit':<14}" + "".join(f"{name:>15}" for name in CLASSES) + f"{'leakage':>10}{'total':>10}"
    lines.append(header)
    for unit in unit_list:
        members = [item for name, item in instances.items() if units[name] == unit]
        cells = []
        for name in CLASSES:
            value = sum(item["internal"] + item["switching"] for item in members if item["class"] == name)
            cells.append(f"{value * 1e3:15.3f}")
        unit_leakage = sum(item["leakage"] for item in members)
        unit_total = sum(item["total"] for item in members)
        lines.append(f"{unit:<14}" + "".join(cells).replace("-0.000", " 0.000") + f"{unit_leakage * 1e3:10.4f}{unit_total * 1e3:10.3f}")
    lines.append("")

    # Registers on ungated clocks
    groups = collections.defaultdict(list)
    for name in registers:
        groups[register_name(name)].append(name)
    for port in ("clk", "pclk"):
        ungated = [name for name in registers if register_clock[name] == (port, None)]
        gated = [name for name in registers if register_clock[name][0] == port and register_clock[name][1]]
        power = sum(instances[name]["total"] for name in ungated)
        lines.append(f"Registers on {port}: {len(ungated) + len(gated)}, of which {len(ungated)} ungated "
                     f"({power * 1e3:.3f} mW) and {len(gated)} behind "
                     f"{len({register_clock[name][1] for name in gated})} clock gates")
    lines.append("")
    ungated = [name for name in registers if register_clock[name] == ("clk", None)]
    lines.append("Ungated registers on clk by unit")
    lines.append(f"{'unit':<14}{'count':>7}{'mW':>10}")
    by_unit = collections.defaultdict(list)
    for name in ungated:
        by_unit[units[name]].append(name)
    for unit in sorted(by_unit, key=lambda unit: -sum(instances[name]["total"] for name in by_unit[unit])):
        members = by_unit[unit]
        lines.append(f"{unit:<14}{len(members):>7}{mw(sum(instances[name]['total'] for name in members))}")
    lines.append("")
    lines.append("Ungated registers on clk by name")
    lines.append(f"{'register':<48}{'bits':>6}{'uW':>10}")
    by_name = collections.defaultdict(list)
    for name in ungated:
        by_name[register_name(name)].append(name)
    for group in sorted(by_name, key=lambda group: -sum(instances[name]["total"] for name in by_name[group])):
        members = by_name[group]
        lines.append(f"{group:<48}{len(members):>6}{uw(sum(instances[name]['total'] for name in members))}")
    lines.append("")

    # Register groups and nets of most power
    def group_row(group):
        members = groups[group]
        power = sum(instances[name]["total"] for name in members)
        clocks = {register_clock[name] for name in members}
        gating = "ungated" if all(gate is None for _, gate in clocks) else "gated"
        if len({gate is None for _, gate in clocks}) > 1:
            gating = "mixed"
        return f"{group:<48}{len(members):>6}{uw(power)}{uw(power / len(members))}  {gating}"

    ranked = sorted(groups, key=lambda group: -sum(instances[name]["total"] for name in groups[group]))
    lines.append("The 30 register groups of most power (uW)")
    lines.append(f"{'register':<48}{'bits':>6}{'power':>10}{'per bit':>10}  clock")
    lines.extend(group_row(group) for group in ranked[:30])
    lines.append("")

    # A net's power is the switching power that the tool books on its
    # driver. SRAM outputs share one instance figure and are left out.
    nets = []
    for name, item in instances.items():
        if item["kind"] != "memory" and len(outputs[name]) == 1:
            nets.append((item["switching"], outputs[name][0], name, item["class"]))
    nets.sort(reverse=True)
    lines.append("The 30 nets of most switching power (uW)")
    lines.append(f"{'net':<40}{'power':>10}  {'driver':<40}class")
    for watts, net, driver, kind in nets[:30]:
        lines.append(f"{net:<40}{uw(watts)}  {driver:<40}{kind}")
    lines.append("")

    lines.append("Registers by name (uW)")
    lines.append(f"{'register':<48}{'bits':>6}{'power':>10}{'per bit':>10}  clock")
    lines.extend(group_row(group) for group in ranked)

    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:20]))
    print(f"power_breakdown: PASS, {total * 1e3:.3f} mW, {args.out}")


if __name__ == "__main__":
    main()
