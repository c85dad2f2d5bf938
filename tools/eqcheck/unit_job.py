#!/usr/bin/env python3
"""Write the eqcheck job of one unit from the ports that gatesyn lists for it."""

import argparse
import json
import sys

CLOCKS = ("clk", "pclk")
RESETS = ("rst_n", "apb_rst_n", "presetn")
HELD = {"scan_en": 0, "test_mode": 0}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ports", help="output of gatesyn ports for the unit at the base revision")
    parser.add_argument("--top", required=True)
    parser.add_argument("--claim", choices=("paired", "replace"), required=True)
    parser.add_argument("--control-rule", choices=("on", "off"), default="on")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--budget", type=int, required=True)
    args = parser.parse_args()

    # gatesyn ports prints a banner line before the JSON
    with open(args.ports) as handle:
        text = handle.read()
    modules = json.loads(text[text.index("{"):])["modules"]
    if args.top not in modules:
        sys.exit(f"unit_job: {args.top} is not a module of the base revision")
    inputs = [name for name, port in modules[args.top]["ports"].items() if port["direction"] == "input"]

    clocks = [name for name in CLOCKS if name in inputs]
    resets = [name for name in RESETS if name in inputs]
    held = {name: value for name, value in HELD.items() if name in inputs}
    if not clocks:
        sys.exit(f"unit_job: {args.top} has none of the clocks {', '.join(CLOCKS)}")

    def mapping(values):
        return "{" + ", ".join(f"{name}: {value}" for name, value in values.items()) + "}"

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in args.lib) + "]",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'trace.vcd'",
        "",
    ]

    # A register that resets to one is built as a clearing flop that holds
    # the complement, so the pairing allows either polarity.
    if args.claim == "paired":
        lines += [
            "# Register by register: the claim holds in every state, reset or not",
            "registers: paired",
            "polarity: either",
            "controls: plain",
            "clock_gates: as_enables",
        ]
    else:
        lines += [
            "# Outputs alike from reset, with the reset pins low from the start",
            "mode: replace",
            f"reset: {mapping({name: 0 for name in resets})}",
            "reset_cycles: 3",
        ]
    lines += [
        "coarse_cells: true",
        "golden_x: free",
        "clock: [" + ", ".join(f"'{name}'" for name in clocks) + "]",
    ]
    # The rule is off with two clocks, since their crossings would trip it.
    # With one clock it is off only where asked: the unit's new clock gates
    # are sg13g2_slgcp_1, whose latch holds the enable while the clock is
    # high, so an enable that settles within the cycle gives no pulse.
    if len(clocks) > 1 or args.control_rule == "off":
        lines.append("control_rule: off")
    if held:
        lines.append(f"constants: {mapping(held)}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "hints: ['in/stages']",
    ]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
