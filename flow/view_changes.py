# Tables of what changed in the hand-off views from one release to another

import argparse
import glob
import hashlib
import json
import os
import re
import sys
import textwrap
import tomllib
from collections import defaultdict
from functools import lru_cache

from pin_table import place_signal, read_lef, split_name

CORNERS = ("slow", "fast")
CLOCKS = ("clk", "pclk")


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


@lru_cache(maxsize=None)
def digest(path):
    sha = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    return sha.hexdigest()


def um(nanometres):
    return f"{nanometres / 1000:.3f}"


def signed(value, digits=3):
    return f"{value:+.{digits}f}"


# Views: the abstract is the LEF whose name is its own macro's, and the other
# views carry the same name
def find_views(folder):
    if not os.path.isdir(folder):
        raise InputError(f"no views folder {folder}")
    found = []
    for path in sorted(glob.glob(os.path.join(folder, "*.lef"))):
        stem = os.path.splitext(os.path.basename(path))[0]
        macros = re.findall(r"^MACRO\s+(\S+)", read_text(path), re.M)
        if macros == [stem]:
            found.append(path)
    if len(found) != 1:
        raise InputError(f"{folder} holds {len(found)} abstracts named after their macro, expected one")
    return found[0], os.path.splitext(os.path.basename(found[0]))[0]


def read_def_header(path):
    design = units = None
    die = []
    try:
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "DESIGN" and len(words) > 1:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(word) for word in words[1:] if word not in "()"]
                elif words[0] == "COMPONENTS":
                    break
    except (OSError, ValueError, IndexError) as error:
        raise InputError(f"cannot read the header of {path}: {error}")
    if design is None or units is None or len(die) < 4:
        raise InputError(f"no DESIGN, UNITS and DIEAREA in the header of {path}")
    scale = 1000 / units
    width = round((max(die[0::2]) - min(die[0::2])) * scale)
    height = round((max(die[1::2]) - min(die[1::2])) * scale)
    return design, (width, height)


# Liberty: groups, simple and complex attributes, enough for a timing model
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!\']+|[(){}:;,]')


def parse_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def fail(message):
        raise InputError(f"{path}: {message} near token {position} of {len(tokens)}")

    def take():
        nonlocal position
        if position >= len(tokens):
            fail("unexpected end of file")
        token = tokens[position]
        position += 1
        return token

    def body():
        group = {"attributes": {}, "groups": []}
        while True:
            name = take()
            if name == "}":
                return group
            if name in "(){}:;,":
                fail(f"unexpected '{name}'")
            token = take()
            if token == ":":
                words = []
                while (word := take()) != ";":
                    words.append(word.strip('"'))
                group["attributes"][name] = " ".join(words)
            elif token == "(":
                arguments = []
                while (word := take()) != ")":
                    if word != ",":
                        arguments.append(word.strip('"'))
                after = take()
                if after == "{":
                    child = body()
                    child.update(kind=name, arguments=arguments)
                    group["groups"].append(child)
                elif after == ";":
                    group["attributes"].setdefault(name, arguments)
                else:
                    fail(f"'{after}' after {name}(...)")
            else:
                fail(f"'{token}' after {name}")

    if take() != "library" or take() != "(":
        fail("no library group")
    name = take().strip('"')
    if take() != ")" or take() != "{":
        fail("no library group")
    library = body()
    library.update(kind="library", arguments=[name])
    if position != len(tokens):
        fail("text after the library group")
    return library


def numbers(text, path):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        raise InputError(f"{path}: unreadable table values '{text[:40]}'")


def read_model(path):
    library = parse_liberty(path)
    if library["attributes"].get("time_unit") != "1ns":
        raise InputError(f"{path}: time unit {library['attributes'].get('time_unit')}, expected 1ns")
    templates = {}
    cells = []
    for group in library["groups"]:
        if group["kind"] == "lu_table_template":
            templates[group["arguments"][0]] = group["attributes"]
        elif group["kind"] == "cell":
            cells.append(group)
    if len(cells) != 1:
        raise InputError(f"{path}: {len(cells)} cells, expected one")
    cell = cells[0]
    pins = []
    for group in cell["groups"]:
        if group["kind"] in ("pin", "bus"):
            pins.append(group)
        if group["kind"] == "bus":
            pins.extend(child for child in group["groups"] if child["kind"] == "pin")
    arcs = {}
    for pin in pins:
        name = pin["arguments"][0]
        for timing in pin["groups"]:
            if timing["kind"] != "timing":
                continue
            attributes = timing["attributes"]
            # The model holds each output arc twice, the early times in the
            # group with an sdf_cond
            side = "early" if "sdf_cond" in attributes else "late"
            kind = attributes.get("timing_type", "combinational")
            related = attributes.get("related_pin", "")
            for table in timing["groups"]:
                if "values" not in table["attributes"]:
                    continue
                key = (name, related, kind, side, table["kind"])
                if key in arcs:
                    raise InputError(f"{path}: two {table['kind']} tables of {kind} {side} from {related} to {name}")
                template = templates.get(table["arguments"][0] if table["arguments"] else "scalar", {})
                axes = []
                for index in ("index_1", "index_2"):
                    source = table["attributes"].get(index) or template.get(index)
                    if source:
                        axes.append(numbers(" ".join(source), path))
                rows = [numbers(row, path) for row in table["attributes"]["values"]]
                shape = [len(axes[0]), len(axes[1])] if len(axes) == 2 else [1, len(axes[0]) if axes else 1]
                if len(rows) != shape[0] or any(len(row) != shape[1] for row in rows):
                    raise InputError(f"{path}: {table['kind']} of {name} from {related} does not fit its indices")
                arcs[key] = (axes, rows)
    if not arcs:
        raise InputError(f"{path}: no timing tables")
    return library["arguments"][0], cell["arguments"][0], arcs


def weights(axis, value):
    if len(axis) == 1:
        return [(0, 1.0)]
    low = max(0, min(len(axis) - 2, sum(1 for point in axis if point <= value) - 1))
    span = axis[low + 1] - axis[low]
    share = (value - axis[low]) / span if span else 0.0
    return [(low, 1.0 - share), (low + 1, share)]


# Value of a table at one point of another table's indices, bilinear within
# the table and linear beyond its edges
def lookup(axes, rows, point):
    if len(axes) == 2:
        return sum(w1 * w2 * rows[i][j] for i, w1 in weights(axes[0], point[0]) for j, w2 in weights(axes[1], point[1]))
    if len(axes) == 1:
        return sum(weight * rows[0][i] for i, weight in weights(axes[0], point[0]))
    return rows[0][0]


def compare_arc(old, new):
    old_axes, old_rows = old
    new_axes, new_rows = new
    worst = None
    if len(old_axes) == 2:
        points = [((i, j), (x, y)) for i, x in enumerate(old_axes[0]) for j, y in enumerate(old_axes[1])]
    elif len(old_axes) == 1:
        points = [((0, i), (x,)) for i, x in enumerate(old_axes[0])]
    else:
        points = [((0, 0), ())]
    if len(new_axes) != len(old_axes):
        raise InputError("a timing table changed its number of indices")
    for (i, j), point in points:
        before = old_rows[i][j]
        after = lookup(new_axes, new_rows, point)
        if worst is None or abs(after - before) > abs(worst[2] - worst[1]):
            worst = (point, before, after)
    return worst


def read_insertion(path, corner):
    figures = {}
    srams = []
    in_srams = False
    for line in read_text(path).splitlines():
        match = re.match(rf"insertion_delay: {corner} (\S+) (\d+) pins, min (\S+) mean (\S+) max (\S+) ns", line)
        if match:
            clock, count, low, mean, high = match.groups()
            figures[clock] = (int(count), float(low), float(mean), float(high))
        elif line.strip() == "SRAM clock pins":
            in_srams = True
        elif in_srams and re.match(r"\s+\S+\s+[-0-9.]+ ns\s+\S+", line):
            srams.append(float(line.split()[1]))
        elif in_srams and line.strip():
            in_srams = False
    missing = [clock for clock in CLOCKS if clock not in figures]
    if missing or not srams:
        raise InputError(f"{path}: no insertion delay of {' '.join(missing) or 'the SRAM clock pins'}")
    figures["SRAM"] = (len(srams), min(srams), sum(srams) / len(srams), max(srams))
    return figures


def read_sources(path):
    try:
        data = tomllib.loads(read_text(path))
        sources = data["power"]["sources"]
        return {net: [(layer, float(x), float(y)) for layer, x, y in points] for net, points in sources.items()}
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        raise InputError(f"{path}: no source points under [power] ({error})")


# Sign-off's workload power, or None where that run left its power check out
# (a run with --only)
def read_signoff_power(path, def_path):
    try:
        report = json.loads(read_text(path))
        figures = report["figures"]
        layouts = [value for key, value in report["inputs"].items() if key.endswith("final.def")]
        power = None if "power" in report.get("not_run", []) else float(figures["power_mw"])
    except (json.JSONDecodeError, KeyError, TypeError, ValueError, AttributeError) as error:
        raise InputError(f"{path}: no power_mw among the figures of a run that checked power ({error})")
    if len(layouts) != 1 or layouts[0] != digest(def_path):
        raise InputError(f"{path} was not made from {def_path}")
    return power


def read_vectorless_power(path):
    match = re.search(r"^power_mw\s+([-0-9.eE+]+)\s*$", read_text(path), re.M)
    if not match:
        raise InputError(f"{path}: no power_mw line")
    return float(match.group(1))


# Upright or level straps of one supply pin on one layer: count, width,
# pitch of the centres, and how far they reach. The abstract also holds short
# pieces at the ends of the straps, which are left out.
def strap_summary(shapes):
    long_shapes = [shape for shape in shapes if max(shape[3] - shape[1], shape[4] - shape[2]) > 10000]
    upright = sum(1 for shape in long_shapes if shape[4] - shape[2] > shape[3] - shape[1])
    level = len(long_shapes) - upright
    if not long_shapes:
        return None
    upright_first = upright >= level
    straps = {}
    for layer, x0, y0, x1, y1 in long_shapes:
        if (y1 - y0 > x1 - x0) != upright_first:
            continue
        across = (x0, x1) if upright_first else (y0, y1)
        along = (y0, y1) if upright_first else (x0, x1)
        low, high = straps.get(across, along)
        straps[across] = (min(low, along[0]), max(high, along[1]))
    centres = sorted((low + high) // 2 for low, high in straps)
    steps = sorted({b - a for a, b in zip(centres, centres[1:])})
    widths = sorted({high - low for low, high in straps})
    reach = (min(span[0] for span in straps.values()), max(span[1] for span in straps.values()))
    return {
        "direction": "upright" if upright_first else "level",
        "count": len(straps),
        "width": "/".join(um(width) for width in widths),
        "pitch": um(steps[0]) if len(steps) == 1 else (f"{um(steps[0])} to {um(steps[-1])}" if steps else ""),
        "centres": f"{um(centres[0])} to {um(centres[-1])}",
        "reach": f"{um(reach[0])} to {um(reach[1])}",
    }


def source_summary(points):
    if not points:
        return "none"
    xs = sorted({x for _, x, _ in points})
    ys = sorted({y for _, _, y in points})

    def spacing(values):
        steps = sorted({round(b - a, 3) for a, b in zip(values, values[1:])})
        return f"{steps[0]:.3f}" if len(steps) == 1 else (f"{steps[0]:.3f} to {steps[-1]:.3f}" if steps else "")

    layers = " ".join(sorted({layer for layer, _, _ in points}))
    return (f"{len(points)} on {layers}, {len(xs)} x positions ({xs[0]:.3f} to {xs[-1]:.3f}, "
            f"steps {spacing(xs)}), {len(ys)} y positions ({ys[0]:.3f} to {ys[-1]:.3f}, steps {spacing(ys)})")


# The pin table's readers stop the program on a bad abstract
def pin_table_call(function, *arguments):
    try:
        return function(*arguments)
    except SystemExit as error:
        raise InputError(str(error.code))


class Release:
    def __init__(self, label, views, def_path, report, vectorless, sources):
        self.label = label
        self.lef, self.cell = find_views(views)
        self.inputs = [("abstract", self.lef)]
        _, self.size, self.pins = pin_table_call(read_lef, self.lef)
        self.design, die = read_def_header(def_path)
        self.inputs.append(("final layout", def_path))
        if die != self.size:
            raise InputError(f"{self.lef} gives {um(self.size[0])} x {um(self.size[1])} um, "
                             f"{def_path} {um(die[0])} x {um(die[1])} um")
        self.models = {}
        self.insertion = {}
        for corner in CORNERS:
            path = os.path.join(views, f"{self.cell}_{corner}.lib")
            _, cell, arcs = read_model(path)
            if cell != self.cell:
                raise InputError(f"{path} models the cell {cell}, the abstract is {self.cell}")
            self.models[corner] = arcs
            self.inputs.append((f"{corner} model", path))
            path = os.path.join(views, f"insertion_delay_{corner}.rpt")
            self.insertion[corner] = read_insertion(path, corner)
            self.inputs.append((f"{corner} insertion delay", path))
        self.power = None
        self.power_note = "not given"
        if report:
            self.power = read_signoff_power(report, def_path)
            self.power_note = "not run by sign-off"
            self.inputs.append(("sign-off report", report))
        self.vectorless = None
        if vectorless:
            self.vectorless = read_vectorless_power(vectorless)
            self.inputs.append(("vectorless estimate", vectorless))
        self.sources = None
        if sources:
            self.sources = read_sources(sources)
            self.inputs.append(("feed points", sources))
        self.signals = {}
        self.supplies = {}
        for name, pin in self.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                self.supplies[name] = pin
            else:
                edge, layer, position, _ = pin_table_call(place_signal, pin, self.size)
                self.signals[name] = (edge, layer, position, pin["direction"].lower())


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for cells in [header] + rows:
        lines.append(f"   * - {cells[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in cells[1:])
    lines.append("")
    return lines


def heading(text, mark):
    return [text, mark * len(text), ""]


def header_lines(generator_target, base, current, title):
    return [
        f".. Generated by flow/view_changes.py ({generator_target}) from the views of {base.label}",
        f"   ({base.cell}) and {current.label} ({current.cell}). Edit the script, not this file.",
        "",
    ] + heading(title, "=")


def outline_section(base, current):
    rows = []
    for name, old, new in (
        ("Width (um)", base.size[0] / 1000, current.size[0] / 1000),
        ("Height (um)", base.size[1] / 1000, current.size[1] / 1000),
        ("Aspect, width over height", base.size[0] / base.size[1], current.size[0] / current.size[1]),
        ("Area (mm2)", base.size[0] * base.size[1] / 1e12, current.size[0] * current.size[1] / 1e12),
    ):
        digits = 3 if name.startswith("Width") or name.startswith("Height") else 4
        rows.append([name, f"{old:.{digits}f}", f"{new:.{digits}f}", signed(new - old, digits)])
    return heading("Outline", "-") + [
        "The outline is the SIZE of each abstract, which equals the die of its final DEF.", "",
    ] + list_table("Outline", ["", base.label, current.label, "Change"], rows)


def bus_rows(release):
    buses = defaultdict(list)
    for name, (edge, layer, position, direction) in release.signals.items():
        bus, bit = split_name(name)
        buses[bus].append((bit if bit is not None else 0, edge, layer, position, direction))
    summary = {}
    for bus, bits in buses.items():
        bits.sort()
        edges = sorted({bit[1] for bit in bits})
        layers = sorted({bit[2] for bit in bits})
        positions = [bit[3] for bit in bits]
        steps = {b - a for a, b in zip(positions, positions[1:])}
        summary[bus] = {
            "bits": f"{bits[0][0]}:{bits[-1][0]}" if len(bits) > 1 else "",
            "count": len(bits),
            "direction": bits[0][4],
            "edge": "/".join(edges),
            "layer": "/".join(layers),
            "first": positions[0],
            "last": positions[-1],
            "pitch": um(abs(steps.pop())) if len(steps) == 1 else ("" if not steps else "uneven"),
            "positions": positions,
            "edges": [bit[1] for bit in bits],
        }
    return summary


def pins_section(base, current, list_name):
    old = bus_rows(base)
    new = bus_rows(current)
    names = sorted(set(old) | set(new))
    rows = []
    moved_pins = 0
    for bus in names:
        cells = [f"``{bus}``"]
        for release in (old, new):
            if bus not in release:
                cells += ["absent", "", "", ""]
                continue
            row = release[bus]
            span = um(row["first"]) if row["count"] == 1 else f"{um(row['first'])} to {um(row['last'])}"
            cells += [row["edge"], row["layer"], span, row["pitch"]]
        if bus in old and bus in new:
            a, b = old[bus], new[bus]
            if a["count"] != b["count"]:
                change = f"{a['count']} to {b['count']} pins"
            elif a["edges"] != b["edges"]:
                change = "other edge"
                moved_pins += a["count"]
            else:
                shifts = [q - p for p, q in zip(a["positions"], b["positions"])]
                moved = sum(1 for shift in shifts if shift)
                moved_pins += moved
                change = "none" if not moved else f"{moved} moved, {um(min(shifts))} to {um(max(shifts))}"
        else:
            change = "added" if bus in new else "removed"
        rows.append(cells[:1] + [old.get(bus, new.get(bus))["bits"]] + cells[1:] + [change])
    text = (f"Each signal pin is one rectangle at the die edge. A row gathers the bits of one bus, lowest "
            f"bit first, with the position of its first and last bit along the edge (um from the lower left "
            f"corner) and the pitch between bits. Of {len(current.signals)} signal pins, {moved_pins} moved. "
            f"The list of every pin is in {list_name}.")
    return heading("Signal pins", "-") + wrap(text) + [""] + list_table(
        "Signal pins by bus",
        ["Bus", "Bits", f"{base.label} edge", "Layer", "Position (um)", "Pitch (um)",
         f"{current.label} edge", "Layer", "Position (um)", "Pitch (um)", "Change"], rows)


def full_pin_list(base, current):
    rows = []
    for name in sorted(set(base.signals) | set(current.signals), key=lambda item: (split_name(item)[0], split_name(item)[1] or 0)):
        cells = [f"``{name}``"]
        for release in (base, current):
            if name in release.signals:
                edge, layer, position, _ = release.signals[name]
                cells += [edge, layer, um(position)]
            else:
                cells += ["absent", "", ""]
        if name in base.signals and name in current.signals:
            a, b = base.signals[name], current.signals[name]
            change = "other edge" if a[0] != b[0] else ("none" if a[2] == b[2] else um(b[2] - a[2]))
        else:
            change = "added" if name in current.signals else "removed"
        rows.append(cells + [change])
    return list_table("Every signal pin", ["Pin", f"{base.label} edge", "Layer", "Position (um)",
                                           f"{current.label} edge", "Layer", "Position (um)", "Change (um)"], rows)


def supplies_section(base, current):
    rows = []
    for name in sorted(set(base.supplies) | set(current.supplies)):
        layers = sorted({shape[0] for release in (base, current) if name in release.supplies
                         for shape in release.supplies[name]["shapes"]})
        for layer in layers:
            for release in (base, current):
                pin = release.supplies.get(name)
                summary = strap_summary([s for s in pin["shapes"] if s[0] == layer]) if pin else None
                if summary is None:
                    rows.append([f"``{name}``", release.label, layer, "none", "", "", "", "", ""])
                    continue
                rows.append([f"``{name}``", release.label, layer, summary["direction"], str(summary["count"]),
                             summary["width"], summary["pitch"], summary["centres"], summary["reach"]])
    lines = heading("Supply pins and feed points", "-") + wrap(
        "The supply pins of the abstract are straps. Centres run across the straps and reach along them, "
        "both in um from the lower left corner of the die.") + [""]
    lines += list_table("Supply straps of the abstract",
                        ["Pin", "Release", "Layer", "Direction", "Straps", "Width (um)", "Pitch (um)",
                         "Centres (um)", "Reach (um)"], rows)
    rows = []
    nets = sorted(set((base.sources or {}).keys()) | set((current.sources or {}).keys()))
    for net in nets or ["VDD", "VSS"]:
        cells = [f"``{net}``"]
        for release in (base, current):
            if release.sources is None:
                cells.append("not given")
            elif net not in release.sources:
                cells.append("none")
            else:
                cells.append(source_summary(release.sources[net]))
        rows.append(cells)
    lines += wrap("The feed points are the source points that sign-off's drop and current runs "
                  "take for the chip's grid, as listed with the layout.") + [""]
    lines += list_table("Feed points of sign-off", ["Net", base.label, current.label], rows, [10, 45, 45])
    return lines


def insertion_section(base, current):
    rows = []
    for clock in CLOCKS + ("SRAM",):
        for corner in CORNERS:
            a = base.insertion[corner][clock]
            b = current.insertion[corner][clock]
            name = f"``{clock}``" if clock in CLOCKS else "``clk`` at the SRAMs"
            rows.append([name, corner, f"{a[0]} / {b[0]}",
                         f"{a[1]:.3f} / {b[1]:.3f}", f"{a[2]:.3f} / {b[2]:.3f}", f"{a[3]:.3f} / {b[3]:.3f}",
                         signed(b[3] - a[3])])
    text = ("Arrival of the rising clock edge at the clock pins of the registers and SRAMs, from the clock "
            "port, with the constraints' late derate, as the views' insertion delay reports give it. Each cell "
            f"holds {base.label} / {current.label}. The SRAM rows take the six SRAM clock pins alone.")
    return heading("Clock insertion delay", "-") + wrap(text) + [""] + list_table(
        "Clock insertion delay (ns)",
        ["Clock", "Corner", "Pins", "Earliest", "Mean", "Latest", "Change of the latest"], rows)


def arc_changes(base, current, threshold):
    moved = []
    counts = {}
    for corner in CORNERS:
        old = base.models[corner]
        new = current.models[corner]
        only_old = sorted(set(old) - set(new))
        only_new = sorted(set(new) - set(old))
        compared = 0
        for key in sorted(set(old) & set(new)):
            point, before, after = compare_arc(old[key], new[key])
            compared += 1
            if abs(after - before) > threshold:
                moved.append((corner, key, point, before, after))
        counts[corner] = (compared, only_old, only_new)
    return moved, counts


def describe(key):
    pin, related, kind, side, table = key
    return pin, related, kind.replace("_", " "), side, table.replace("_", " ")


def arcs_section(base, current, threshold, list_name):
    moved, counts = arc_changes(base, current, threshold)
    lines = heading("Port timing arcs", "-")
    text = (f"Every table of every timing arc in the slow and fast models is compared at the points of "
            f"{base.label}'s table, with {current.label}'s table interpolated where its indices differ. An arc "
            f"counts as moved when a value changed by more than {threshold * 1000:.0f} ps at any point. Each "
            f"output arc is modelled twice, with early and with late times. A change is the new value less the "
            f"old one at the point where it is largest, and a row gives the least and the greatest of these over "
            f"its tables.")
    lines += wrap(text) + [""]
    rows = []
    for corner in CORNERS:
        compared, only_old, only_new = counts[corner]
        count = sum(1 for item in moved if item[0] == corner)
        rows.append([corner, str(compared), str(count), str(len(only_old)), str(len(only_new))])
    lines += list_table("Timing tables compared",
                        ["Corner", "Tables in both", "Moved", f"Only in {base.label}", f"Only in {current.label}"],
                        rows)
    groups = defaultdict(lambda: {corner: [] for corner in CORNERS})
    for corner, key, point, before, after in moved:
        pin, related, kind, side, table = describe(key)
        groups[(split_name(pin)[0], related, kind)][corner].append(after - before)
    rows = []
    for (bus, related, kind), changes in sorted(groups.items()):
        cells = [f"``{bus}``", f"``{related}``" if related else "", kind]
        for corner in CORNERS:
            values = changes[corner]
            cells += [str(len(values)), f"{min(values) * 1000:+.0f} to {max(values) * 1000:+.0f}" if values else ""]
        rows.append(cells)
    if rows:
        lines += list_table("Moved tables by bus and arc", ["Bus", "Related pin", "Arc", "Slow, tables",
                                                              "Slow, change (ps)", "Fast, tables",
                                                              "Fast, change (ps)"], rows)
        lines += wrap(f"Each moved table, with its old and new value at the point of the largest change, "
                      f"is listed in {list_name}.") + [""]
    else:
        lines += ["No table moved by more than the threshold.", ""]
    for corner in CORNERS:
        _, only_old, only_new = counts[corner]
        for title, keys in ((f"only in {base.label}", only_old), (f"only in {current.label}", only_new)):
            if keys:
                lines += list_table(f"Tables {title}, {corner} corner", ["Pin", "Related pin", "Arc", "Times", "Table"],
                                    [[f"``{item[0]}``", f"``{item[1]}``"] + list(describe(item)[2:]) for item in keys])
    return lines, moved


def moved_list(base, current, moved):
    rows = []
    for corner, key, point, before, after in sorted(moved, key=lambda item: (item[0], split_name(item[1][0])[0],
                                                                              split_name(item[1][0])[1] or 0, item[1][1:])):
        pin, related, kind, side, table = describe(key)
        where = ", ".join(f"{value:g}" for value in point)
        rows.append([corner, f"``{pin}``", f"``{related}``" if related else "", kind, side, table, f"{before:.3f}",
                     f"{after:.3f}", f"{(after - before) * 1000:+.0f}", where])
    return list_table("Moved timing tables", ["Corner", "Pin", "Related pin", "Arc", "Times", "Table",
                                              f"{base.label} (ns)", f"{current.label} (ns)", "Change (ps)",
                                              "At the indices"], rows)


def power_section(base, current):
    rows = []
    for name, attribute in (("Workload, sign-off (mW)", "power"), ("Vectorless estimate (mW)", "vectorless")):
        old = getattr(base, attribute)
        new = getattr(current, attribute)
        change = signed(new - old, 2) if old is not None and new is not None else ""
        notes = [release.power_note if attribute == "power" else "not given" for release in (base, current)]
        rows.append([name] + [note if value is None else f"{value:.2f}" for value, note in zip((old, new), notes)]
                    + [change])
    text = ("Both figures are at the 150 MHz core clock. The workload figure is sign-off's power of the "
            "testbench's workload. The vectorless figure is the flow's estimate with an activity of 0.2 on the "
            "inputs at the slow corner, from its run of the grid's currents. A figure marked not given had no "
            "input named for it, and one marked not run by sign-off comes from a sign-off run without its power "
            "check.")
    return heading("Power", "-") + wrap(text) + [""] + list_table(
        "Power", ["", base.label, current.label, "Change"], rows)


def inputs_section(base, current):
    rows = []
    for release in (base, current):
        for role, path in release.inputs:
            rows.append([release.label, role, f"``{path}``", digest(path)[:16]])
    return heading("Inputs", "-") + list_table("Inputs", ["Release", "View", "File", "sha256"], rows, [10, 20, 55, 15])


def wrap(text):
    return textwrap.wrap(text, 100)


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off views of two releases.")
    for side in ("base", "current"):
        parser.add_argument(f"--{side}-views", required=True, help=f"views folder of the {side} release")
        parser.add_argument(f"--{side}-def", required=True, help=f"final DEF of the {side} release")
        parser.add_argument(f"--{side}-label", required=True, help=f"name of the {side} release in the tables")
        parser.add_argument(f"--{side}-report", help="sign-off's report.json of that layout")
        parser.add_argument(f"--{side}-vectorless", help="vectorless.summary.txt of the flow's current run")
        parser.add_argument(f"--{side}-sources", help="feed points (sources TOML) of that layout")
    parser.add_argument("--threshold", type=float, default=0.020, help="arc change that counts, ns")
    parser.add_argument("--target", default="make view-changes", help="command named in the header")
    parser.add_argument("output", help="reStructuredText file of the tables")
    parser.add_argument("list_output", help="reStructuredText file of every pin and moved table")
    arguments = parser.parse_args()

    try:
        releases = []
        for side in ("base", "current"):
            values = {name: getattr(arguments, f"{side}_{name}") for name in
                      ("label", "views", "def", "report", "vectorless", "sources")}
            releases.append(Release(values["label"], values["views"], values["def"], values["report"],
                                    values["vectorless"], values["sources"]))
        base, current = releases
        list_name = os.path.basename(arguments.list_output)
        lines = header_lines(arguments.target, base, current, f"Hand-off views, {base.label} against {current.label}")
        text = (f"These tables set the hand-off views of {current.label} (cell ``{current.cell}``) against those of "
                f"{base.label} (cell ``{base.cell}``), for a chip that moves from one to the other.")
        added = sorted(set(current.signals) - set(base.signals))
        removed = sorted(set(base.signals) - set(current.signals))
        if added or removed:
            text += f" {len(added)} signal pins were added and {len(removed)} removed."
        else:
            text += f" Both have the same {len(current.signals)} signal pins."
        if base.design == current.design:
            text += f" Both final layouts, which sign-off reads, name their top cell ``{base.design}``."
        else:
            text += (f" The final layouts, which sign-off reads, name their top cells ``{base.design}`` and "
                     f"``{current.design}``.")
        lines += wrap(text) + [""]
        lines += outline_section(base, current)
        lines += pins_section(base, current, list_name)
        lines += supplies_section(base, current)
        lines += insertion_section(base, current)
        arc_lines, moved = arcs_section(base, current, arguments.threshold, list_name)
        lines += arc_lines
        lines += power_section(base, current)
        lines += inputs_section(base, current)
        detail = header_lines(arguments.target, base, current,
                              f"Pins and moved timing tables, {base.label} against {current.label}")
        detail += heading("Signal pins", "-") + full_pin_list(base, current)
        detail += heading("Moved timing tables", "-")
        detail += moved_list(base, current, moved) if moved else ["No table moved by more than the threshold.", ""]
    except InputError as error:
        sys.exit(f"view_changes: FAIL {error}")

    for path, content in ((arguments.output, lines), (arguments.list_output, detail)):
        with open(path, "w") as handle:
            handle.write("\n".join(content).rstrip() + "\n")
    print(f"view_changes: {base.label} ({base.cell}) against {current.label} ({current.cell}), "
          f"{len(moved)} timing tables moved by more than {arguments.threshold * 1000:.0f} ps, "
          f"written to {arguments.output} and {arguments.list_output}")


if __name__ == "__main__":
    main()
