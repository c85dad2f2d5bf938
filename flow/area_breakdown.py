#!/usr/bin/env python3
"""Cells, registers and area of each unit by kind, from a netlist synthesized with the units kept."""

import argparse
import re
import sys
from collections import defaultdict

# Output pins of the kit's cells; every other pin is an input
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}

KINDS = [
    ("per_branch_registers", "branch_reg", "Per-branch state registers (behind a branch's clock gate)"),
    ("capture_registers", "capture", "SRAM capture registers"),
    ("other_registers", "other_reg", "Pipeline and control registers"),
    ("clock_gates", "gates", "Clock gates"),
    ("slot_selection", "slot_sel", "AND-OR cells fed by per-branch state (selection by slot)"),
    ("xor_cells", "xor", "XOR and XNOR (adder sums, CORDIC stages, comparisons)"),
    ("and_or_cells", "and_or", "Other AND-OR and multiplexer cells (partial products, muxes)"),
    ("buffers", "buf_inv", "Buffers, inverters and ties"),
    ("other_logic", "other", "Other logic"),
    ("macros", "macros", "SRAM macros"),
]

AND_OR = re.compile(r"^sg13g2_(a22oi|a221oi|a21oi|a21o|o21ai|mux2|mux4)_")
XOR = re.compile(r"^sg13g2_x(n)?or")
BUFFER = re.compile(r"^sg13g2_(buf|inv|tiehi|tielo)_?")
REGISTER = re.compile(r"^sg13g2_s?dfr")
GATE = re.compile(r"^sg13g2_(s)?lgcp_")
MACRO = re.compile(r"^RM_")
# A clock gate inside a generate block of one branch: g_name[b].u_gate
BRANCH_GATE = re.compile(r"g_\w+\[\d+\]\.")


def fail(message):
    sys.exit(f"area_breakdown: {message}")


def read_areas(liberty_files):
    areas = {}
    for path in liberty_files:
        cell = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def split_items(text):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            fail(f"unbalanced concatenation {text[:60]}")
        return [item.strip() for item in text[1:-1].split(",") if item.strip()]
    return [text] if text else []


def read_modules(path):
    """Module name -> list of (master, instance, {pin: [nets]})."""
    modules = {}
    current = None
    statement = ""
    in_header = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("module "):
                current = stripped.split()[1].split("(")[0]
                modules[current] = []
                statement = ""
                in_header = not stripped.endswith(";")
                continue
            if in_header:
                in_header = not stripped.endswith(";")
                continue
            if stripped.startswith("endmodule"):
                current = None
                continue
            if current is None or not stripped or stripped.startswith("//"):
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text = statement.strip()
            statement = ""
            if re.match(r"(input|output|inout|wire|assign|supply[01])\b", text):
                continue
            found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;$", text)
            if not found:
                fail(f"unparsed statement in {current}: {text[:80]}")
            master, name, body = found.groups()
            pins = {}
            for pin, nets in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
                pins[pin] = split_items(nets)
            modules[current].append((master, name.lstrip("\\").strip(), pins))
    if not modules:
        fail(f"no module in {path}")
    return modules


def classify(cells, submodules):
    drivers = {}
    inputs_of = {}
    for master, name, pins in cells:
        if master in submodules:
            continue
        inputs_of[name] = [net for pin, nets in pins.items() if pin not in OUTPUT_PINS for net in nets]
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers[net] = (master, name, pin)

    def source(net, depth=1):
        """The cell behind a net, looking through up to one buffer or inverter."""
        driver = drivers.get(net)
        if driver and depth > 0 and BUFFER.match(driver[0]):
            inputs = inputs_of[driver[1]]
            if len(inputs) == 1:
                return source(inputs[0], depth - 1)
        return driver

    branch_clocks = set()
    for master, name, pins in cells:
        if GATE.match(master) and BRANCH_GATE.search(name):
            branch_clocks.update(pins.get("GCLK", []))

    kinds = {}
    per_branch = set()
    for master, name, pins in cells:
        if master in submodules:
            continue
        if MACRO.match(master):
            kinds[name] = "macros"
        elif GATE.match(master):
            kinds[name] = "clock_gates"
        elif REGISTER.match(master):
            clock = pins.get("CLK", [""])[0]
            data = pins.get("D", [""])[0]
            driver = drivers.get(data)
            if driver and MACRO.match(driver[0]):
                kinds[name] = "capture_registers"
            elif clock in branch_clocks:
                kinds[name] = "per_branch_registers"
                per_branch.update(pins.get("Q", []))
            else:
                kinds[name] = "other_registers"
    for master, name, pins in cells:
        if master in submodules or name in kinds:
            continue
        if BUFFER.match(master):
            kinds[name] = "buffers"
        elif XOR.match(master):
            kinds[name] = "xor_cells"
        elif AND_OR.match(master):
            selects = False
            for pin, nets in pins.items():
                if pin in OUTPUT_PINS:
                    continue
                for net in nets:
                    if net in per_branch:
                        selects = True
                    else:
                        driver = source(net)
                        if driver and driver[2] == "Q" and kinds.get(driver[1]) == "per_branch_registers":
                            selects = True
            kinds[name] = "slot_selection" if selects else "and_or_cells"
        else:
            kinds[name] = "other_logic"
    return kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="iqc")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    areas = read_areas(args.liberty)
    modules = read_modules(args.netlist)
    if args.top not in modules:
        fail(f"top {args.top} not in {args.netlist}")
    submodules = set(modules)

    table = {}
    for module, cells in modules.items():
        kinds = classify(cells, submodules)
        counts = defaultdict(lambda: [0, 0.0])
        for master, name, _ in cells:
            if master in submodules:
                continue
            if master not in areas:
                fail(f"no area for {master}")
            kind = kinds[name]
            counts[kind][0] += 1
            counts[kind][1] += areas[master]
        table[module] = counts

    order = sorted((m for m in table if m != args.top),
                   key=lambda m: -sum(v[0] for k, v in table[m].items() if k != "macros"))
    order.append(args.top)

    width = max(len(m) for m in order)
    print(f"Area by unit and kind{': ' + args.label if args.label else ''}")
    print()
    print("Cells (area in um2) of each unit, SRAM macros apart")
    print()
    header = f"{'unit':<{width}} {'cells':>7} {'area':>10} {'registers':>9} {'reg. area':>10} {'share':>6}"
    print(header)
    total_cells = sum(v[0] for m in table for k, v in table[m].items() if k != "macros")
    total_area = sum(v[1] for m in table for k, v in table[m].items() if k != "macros")
    register_kinds = ("per_branch_registers", "capture_registers", "other_registers")
    for module in order:
        counts = table[module]
        cells = sum(v[0] for k, v in counts.items() if k != "macros")
        area = sum(v[1] for k, v in counts.items() if k != "macros")
        registers = sum(counts[k][0] for k in register_kinds if k in counts)
        register_area = sum(counts[k][1] for k in register_kinds if k in counts)
        print(f"{module:<{width}} {cells:>7} {area:>10.0f} {registers:>9} {register_area:>10.0f} {100 * cells / total_cells:>5.1f}%")
    total_registers = sum(table[m][k][0] for m in table for k in register_kinds if k in table[m])
    total_register_area = sum(table[m][k][1] for m in table for k in register_kinds if k in table[m])
    print(f"{'total':<{width}} {total_cells:>7} {total_area:>10.0f} {total_registers:>9} {total_register_area:>10.0f}")
    print()
    print("Cells of each kind by unit")
    print()
    short = {key: label for key, label, _ in KINDS}
    print(f"{'unit':<{width}} " + " ".join(f"{short[k]:>10}" for k, _, _ in KINDS))
    for module in order:
        counts = table[module]
        print(f"{module:<{width}} " + " ".join(f"{counts[k][0] if k in counts else 0:>10}" for k, _, _ in KINDS))
    print()
    print("Kinds over the whole block")
    print()
    for key, _, title in KINDS:
        cells = sum(table[m][key][0] for m in table if key in table[m])
        area = sum(table[m][key][1] for m in table if key in table[m])
        share = "" if key == "macros" else f"{100 * area / total_area:5.1f}% of cell area"
        print(f"{short[key]:>10}  {cells:>6} cells {area:>10.0f} um2  {share}  {title}")


if __name__ == "__main__":
    main()
