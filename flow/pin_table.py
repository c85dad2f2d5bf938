# Pin tables of the block's abstract, written as reStructuredText

import argparse
import hashlib
import re
import sys
import textwrap
from collections import defaultdict

EDGES = {
    "west": ("West edge", "y"),
    "east": ("East edge", "y"),
    "north": ("North edge", "x"),
    "south": ("South edge", "x"),
}


def read_lef(path):
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                if macro is not None:
                    sys.exit(f"pin_table: {path} holds more than one macro")
                macro = words[1]
            elif words[0] == "SIZE" and pin is None:
                size = (dbu(words[1]), dbu(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
                pins[pin["name"]] = pin
            elif pin is None:
                continue
            elif words[0] == "END" and words[1:] == [pin["name"]]:
                pin = None
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "RECT":
                pin["shapes"].append((layer,) + tuple(dbu(value) for value in words[1:5]))
    if macro is None or size is None or not pins:
        sys.exit(f"pin_table: no macro with a size and pins in {path}")
    return macro, size, pins


# Coordinates are kept in integer nanometres, so positions compare exactly
def dbu(text):
    return round(float(text) * 1000)


def um(value):
    text = f"{value / 1000:.3f}"
    return text[:-1] if text.endswith("0") else text


def place_signal(pin, size):
    if len(pin["shapes"]) != 1:
        sys.exit(f"pin_table: {pin['name']} has {len(pin['shapes'])} shapes, one expected")
    layer, x0, y0, x1, y1 = pin["shapes"][0]
    width, height = size
    if x0 == 0:
        return "west", layer, (y0 + y1) // 2, (x1 - x0, y1 - y0)
    if x1 == width:
        return "east", layer, (y0 + y1) // 2, (x1 - x0, y1 - y0)
    if y1 == height:
        return "north", layer, (x0 + x1) // 2, (y1 - y0, x1 - x0)
    if y0 == 0:
        return "south", layer, (x0 + x1) // 2, (y1 - y0, x1 - x0)
    sys.exit(f"pin_table: {pin['name']} does not touch the die edge")


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


# Consecutive bits of one bus at an even pitch form one row
def group_edge(pins):
    rows = []
    for pin in sorted(pins, key=lambda item: item["position"]):
        bus, bit = split_name(pin["name"])
        row = rows[-1] if rows else None
        joins = (
            row is not None
            and bit is not None
            and row["bus"] == bus
            and row["layer"] == pin["layer"]
            and row["direction"] == pin["direction"]
            and bit == row["last_bit"] + 1
            and (row["pitch"] is None or pin["position"] - row["last"] == row["pitch"])
        )
        if joins:
            row["pitch"] = pin["position"] - row["last"]
            row["last"] = pin["position"]
            row["last_bit"] = bit
            row["count"] += 1
        else:
            rows.append({
                "bus": bus, "first_bit": bit, "last_bit": bit, "layer": pin["layer"],
                "direction": pin["direction"], "first": pin["position"], "last": pin["position"],
                "pitch": None, "count": 1,
            })
    return rows


def row_pins(row):
    if row["first_bit"] is None:
        return [(row["bus"], row["first"])]
    return [(f"{row['bus']}[{row['first_bit'] + step}]", row["first"] + step * (row["pitch"] or 0))
            for step in range(row["count"])]


def row_name(row):
    if row["first_bit"] is None:
        return f"``{row['bus']}``"
    if row["count"] == 1:
        return f"``{row['bus']}[{row['first_bit']}]``"
    return f"``{row['bus']}[{row['first_bit']}:{row['last_bit']}]``"


def strap_rows(pin):
    straps = defaultdict(list)
    for layer, x0, y0, x1, y1 in pin["shapes"]:
        straps[(layer, x0, x1)].append((y0, y1))
    rows = []
    for (layer, x0, x1), spans in sorted(straps.items()):
        low = min(span[0] for span in spans)
        high = max(span[1] for span in spans)
        centre = (x0 + x1) // 2
        row = rows[-1] if rows else None
        if (row and row["layer"] == layer and row["width"] == x1 - x0 and row["span"] == (low, high)
                and (row["pitch"] is None or centre - row["last"] == row["pitch"])):
            row["pitch"] = centre - row["last"]
            row["last"] = centre
            row["count"] += 1
        else:
            rows.append({"layer": layer, "width": x1 - x0, "span": (low, high), "first": centre,
                         "last": centre, "pitch": None, "count": 1})
    return rows


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for cells in [header] + rows:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in cells[1:])
    lines.append("")
    return lines


def write_tables(lef_path, macro, size, pins):
    with open(lef_path, "rb") as lef:
        digest = hashlib.sha256(lef.read()).hexdigest()
    lines = [
        f".. Generated by flow/pin_table.py (make pin-table) from {lef_path},",
        f"   sha256 {digest[:16]}. Edit the script, not this file.",
        "",
    ]

    signals = [pin for pin in pins.values() if pin["use"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in pins.values() if pin["use"] in ("POWER", "GROUND")]
    by_edge = defaultdict(list)
    shapes = defaultdict(set)
    for pin in signals:
        edge, layer, position, shape = place_signal(pin, size)
        pin.update(edge=edge, layer=layer, position=position)
        by_edge[edge].append(pin)
        shapes[layer].add(shape)

    layers_by_shape = defaultdict(list)
    for layer in sorted(shapes):
        for shape in shapes[layer]:
            layers_by_shape[shape].append(layer)
    shape_text = ", ".join(
        f"{um(width)} um along the edge and {um(depth)} um deep on {' and '.join(layers)}"
        for (depth, width), layers in sorted(layers_by_shape.items()))
    paragraph = (
        f"The abstract of ``{macro}`` is {um(size[0])} x {um(size[1])} um, with {len(signals)} signal pins "
        f"and {len(supplies)} supply pins. Every signal pin is one rectangle at the die edge, {shape_text}. "
        f"Positions are the centres of the pin shapes in um from the lower left corner of the die, lowest "
        f"first. A range ``[a:b]`` runs from bit ``a`` at the first position to bit ``b`` at the last, one "
        f"pitch apart.")
    lines += textwrap.wrap(paragraph, 78) + [""]

    for edge, (title, axis) in EDGES.items():
        rows = group_edge(by_edge.get(edge, []))
        expanded = sorted(item for row in rows for item in row_pins(row))
        actual = sorted((pin["name"], pin["position"]) for pin in by_edge.get(edge, []))
        if expanded != actual:
            sys.exit(f"pin_table: the {edge} rows do not give back the abstract's pins")
        cells = []
        for row in rows:
            span = um(row["first"]) if row["count"] == 1 else f"{um(row['first'])} to {um(row['last'])}"
            pitch = um(row["pitch"]) if row["pitch"] else ""
            cells.append([row_name(row), row["direction"].lower(), row["layer"], str(row["count"]), span, pitch])
        count = len(by_edge.get(edge, []))
        lines += list_table(f"{title}, {count} pins, positions in {axis}",
                            ["Pins", "Dir", "Layer", "Count", f"{axis} (um)", "Pitch (um)"], cells)

    cells = []
    for pin in sorted(supplies, key=lambda item: item["name"]):
        for row in strap_rows(pin):
            span = f"{um(row['first'])} to {um(row['last'])}" if row["count"] > 1 else um(row["first"])
            cells.append([f"``{pin['name']}``", pin["use"].lower(), row["layer"], str(row["count"]),
                          um(row["width"]), span, um(row["pitch"]) if row["pitch"] else "",
                          f"{um(row['span'][0])} to {um(row['span'][1])}"])
    lines += list_table("Supply pins, upright straps",
                        ["Pin", "Use", "Layer", "Straps", "Width (um)", "x of the centres (um)",
                         "Pitch (um)", "y (um)"], cells)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the pin tables of a block abstract.")
    parser.add_argument("lef", help="abstract LEF of the block")
    parser.add_argument("output", help="reStructuredText file to write")
    parser.add_argument("--check", action="store_true",
                        help="compare the output file with the abstract and write nothing")
    arguments = parser.parse_args()

    macro, size, pins = read_lef(arguments.lef)
    text = write_tables(arguments.lef, macro, size, pins)

    if arguments.check:
        try:
            with open(arguments.output) as current:
                written = current.read()
        except OSError as error:
            sys.exit(f"pin_table: FAIL cannot read {arguments.output}: {error}")
        # The first lines name the input file and its digest, which may differ
        # between two copies of the same abstract
        body = text.split("\n", 3)[3]
        if written.split("\n", 3)[3:] != [body]:
            print(f"pin_table: FAIL {arguments.output} does not match {arguments.lef}")
            sys.exit(1)
        print(f"pin_table: PASS {arguments.output} matches {arguments.lef} ({len(pins)} pins)")
        return

    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"pin_table: {len(pins)} pins of {macro} written to {arguments.output}")


if __name__ == "__main__":
    main()
