#!/usr/bin/env python3
"""Feed points of the block's supply nets where the chip's TopMetal2 straps cross them."""

import argparse
import re
import sys

# Chip grid over the block, as the integration notes (Power) give it:
# horizontal TopMetal2 straps, centres above the die's bottom edge
CHIP_LAYER = "TopMetal2"
STRAP_LAYER = "TopMetal1"
STRAP_WIDTH = 10.0
STRAP_PITCH = 100.0
STRAP_OFFSET = {"VDD": 25.0, "VSS": 75.0}

# One TopVia2 with its enclosure on both sides (SG13G2 Layout Rules, TV2.a and TV2.c)
MIN_OVERLAP = 0.9 + 2 * 0.5
# TopMetal2 width and spacing (SG13G2 Layout Rules, TM2.a, TM2.b and TM2.bR)
MIN_WIDTH = 2.0
MIN_SPACE = 2.0
MIN_SPACE_WIDE = 5.0

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
SEGMENT = re.compile(
    r"^(?P<layer>\w+)\s+(?P<width>\d+)"
    r"(?:\s+\+\s+SHAPE\s+\w+)?(?:\s+\+\s+MASK\s+\d+)?"
    r"(?P<points>(?:\s+\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)(?:\s+-?\d+)?\s*\))+)"
    r"(?:\s+(?P<via>\S+))?$"
)


def fail(message):
    sys.exit(f"power_sources: {message}")


def read_def(path):
    units = None
    die = None
    statements = []
    inside = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                corners = [(int(x), int(y)) for x, y in POINT.findall(text)]
                die = (corners[0], corners[1])
            elif text.startswith("SPECIALNETS"):
                inside = True
                current = ""
            elif text.startswith("END SPECIALNETS"):
                inside = False
            elif inside:
                current += " " + text
                if text.endswith(";"):
                    statements.append(current.strip())
                    current = ""
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA line")
    if not statements:
        fail(f"{path} has no SPECIALNETS section")
    return units, die, statements


def strap_shapes(statements, units):
    """TopMetal1 rectangles of each special net, in um."""
    shapes = {}
    for statement in statements:
        body = statement.rstrip(";").strip()
        if not body.startswith("- "):
            fail(f"unread special net statement: {body[:80]}")
        name = body.split()[1]
        parts = re.split(r"\s\+\s(?:ROUTED|FIXED|COVER)\s|\sNEW\s", body)
        for part in parts[1:]:
            part = re.split(r"\s\+\s(?:USE|SOURCE|WEIGHT|PROPERTY)\s", part)[0].strip()
            match = SEGMENT.match(part)
            if not match:
                fail(f"unread wire of {name}: {part[:80]}")
            if match["layer"] != STRAP_LAYER or match["via"]:
                continue
            points = POINT.findall(match["points"])
            if len(points) != 2 or "*" in points[1]:
                fail(f"{STRAP_LAYER} wire of {name} is not one straight segment: {part[:80]}")
            (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in points]
            half = int(match["width"]) / 2
            if x0 == x1:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            elif y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                fail(f"{STRAP_LAYER} wire of {name} is not straight: {part[:80]}")
            shapes.setdefault(name, []).append(tuple(value / units for value in box))
    return shapes


def chip_straps(net, die_height):
    centre = STRAP_OFFSET[net]
    while centre + STRAP_WIDTH / 2 <= die_height:
        if centre - STRAP_WIDTH / 2 >= 0:
            yield centre - STRAP_WIDTH / 2, centre + STRAP_WIDTH / 2
        centre += STRAP_PITCH


def check_grid():
    if STRAP_WIDTH < MIN_WIDTH:
        fail(f"{CHIP_LAYER} strap {STRAP_WIDTH} um is narrower than {MIN_WIDTH} um")
    space = MIN_SPACE_WIDE if STRAP_WIDTH > 5.0 else MIN_SPACE
    offsets = sorted(value % STRAP_PITCH for value in STRAP_OFFSET.values())
    gaps = [b - a for a, b in zip(offsets, offsets[1:])] + [offsets[0] + STRAP_PITCH - offsets[-1]]
    if min(gaps) - STRAP_WIDTH < space:
        fail(f"{CHIP_LAYER} straps of different nets are closer than {space} um")


def crossings(net, boxes, die_height):
    points = []
    for x0, y0, x1, y1 in boxes:
        if y1 - y0 <= x1 - x0:
            fail(f"{STRAP_LAYER} shape of {net} at ({x0}, {y0}) does not run upright")
        for bottom, top in chip_straps(net, die_height):
            low = max(bottom, y0)
            high = min(top, y1)
            if high - low >= MIN_OVERLAP:
                points.append(((x0 + x1) / 2, (low + high) / 2))
    return sorted(points)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    check_grid()
    units, die, statements = read_def(args.def_file)
    die_height = (die[1][1] - die[0][1]) / units
    shapes = strap_shapes(statements, units)

    lines = [
        f"# Generated by flow/power_sources.py from {args.def_file}, do not edit",
        f"# {CHIP_LAYER} straps across the block, {STRAP_WIDTH:g} um wide at a {STRAP_PITCH:g} um pitch,",
        "# " + ", ".join(f"{net} centred {offset:g} um" for net, offset in STRAP_OFFSET.items())
        + " above the die's bottom edge",
        "[power]",
    ]
    for net in STRAP_OFFSET:
        if net not in shapes:
            fail(f"net {net} has no {STRAP_LAYER} strap")
        points = crossings(net, shapes[net], die_height)
        if not points:
            fail(f"no {CHIP_LAYER} strap crosses a {STRAP_LAYER} strap of {net}")
        print(f"power_sources: {net}: {len(shapes[net])} {STRAP_LAYER} straps, {len(points)} crossings")
        lines.append(f"sources.{net} = [")
        lines.extend(f'    ["{STRAP_LAYER}", {x:.3f}, {y:.3f}],' for x, y in points)
        lines.append("]")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
