#!/usr/bin/env python3
"""Setup time and cell delay against input transition, read from a Liberty file."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"liberty_slew: FAIL {message}")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def groups(text, keyword):
    """Yields (argument, body) for every group 'keyword (argument) { body }' at any depth."""
    for match in re.finditer(keyword + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth:
            opening = text.find("{", position)
            closing = text.find("}", position)
            if opening != -1 and opening < closing:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = closing + 1
        yield match.group(1), text[match.end():position - 1]


def table(body, name, templates):
    for _, inner in groups(body, name):
        template = re.search(name + r"\s*\(\s*\"?(\w+)", body).group(1)
        index_1 = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", inner)
        index_2 = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", inner)
        first = numbers(index_1.group(1)) if index_1 else templates[template][0]
        second = numbers(index_2.group(1)) if index_2 else templates[template][1]
        values = numbers(re.search(r"values\s*\(([^;]*)\)", inner, re.S).group(1))
        return first, second, values
    return None


def bracket(axis, value):
    for position in range(len(axis) - 1):
        if value <= axis[position + 1] or position == len(axis) - 2:
            low, high = axis[position], axis[position + 1]
            return position, (value - low) / (high - low)
    return 0, 0.0


def lookup(found, first_value, second_value):
    first, second, values = found
    if not second:
        position, share = bracket(first, first_value)
        return values[position] + share * (values[position + 1] - values[position])
    row, row_share = bracket(first, first_value)
    column, column_share = bracket(second, second_value)
    width = len(second)

    def at(i, j):
        return values[i * width + j]

    low = at(row, column) + column_share * (at(row, column + 1) - at(row, column))
    high = at(row + 1, column) + column_share * (at(row + 1, column + 1) - at(row + 1, column))
    return low + row_share * (high - low)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("--transitions", default="0.1,0.3,0.5,0.75,1.0,1.11,1.5")
    parser.add_argument("--clock-transition", type=float, default=0.1)
    parser.add_argument("--load", type=float, default=0.01, help="output load in pF")
    parser.add_argument("--setup", nargs="*", default=[], metavar="CELL/PIN")
    parser.add_argument("--delay", nargs="*", default=[], metavar="CELL/PIN")
    args = parser.parse_args()

    try:
        text = open(args.liberty).read()
    except OSError as error:
        fail(f"cannot read {args.liberty}: {error.strerror}")
    templates = {}
    for name, body in groups(text, "lu_table_template"):
        index_1 = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body)
        index_2 = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body)
        templates[name] = (numbers(index_1.group(1)) if index_1 else [],
                           numbers(index_2.group(1)) if index_2 else [])
    cells = dict(groups(text, r"\bcell"))
    transitions = [float(value) for value in args.transitions.split(",")]
    print("transition_ns " + " ".join(f"{value:>6.2f}" for value in transitions))

    # Setup: data pin transition first, clock transition second
    for item in args.setup:
        cell, pin = item.split("/")
        if cell not in cells:
            fail(f"no cell {cell}")
        arcs = [body for name, body in groups(cells[cell], r"\bpin") if name == pin]
        if not arcs:
            fail(f"no pin {item}")
        for _, timing in groups(arcs[0], r"\btiming"):
            if not re.search(r"timing_type\s*:\s*\"?setup_rising", timing):
                continue
            for edge in ("rise_constraint", "fall_constraint"):
                found = table(timing, edge, templates)
                if found is None:
                    continue
                row = [lookup(found, value, args.clock_transition) for value in transitions]
                print(f"setup {item} {edge.split('_')[0]} " + " ".join(f"{value:6.3f}" for value in row))

    # Delay and output transition from the pin named to the cell's output
    for item in args.delay:
        cell, pin = item.split("/")
        if cell not in cells:
            fail(f"no cell {cell}")
        printed = set()
        for _, pin_body in groups(cells[cell], r"\bpin"):
            for _, timing in groups(pin_body, r"\btiming"):
                if not re.search(r"related_pin\s*:\s*\"" + re.escape(pin) + "\"", timing):
                    continue
                # A pin with arcs under several conditions: the first stands for them
                for name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                    found = table(timing, name, templates)
                    if found is None or name in printed:
                        continue
                    row = [lookup(found, value, args.load) for value in transitions]
                    print(f"{name} {item} " + " ".join(f"{value:6.3f}" for value in row))
                    printed.add(name)
        if not printed:
            fail(f"no arc from {item}")


if __name__ == "__main__":
    main()
