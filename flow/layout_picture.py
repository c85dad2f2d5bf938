# Floorplan picture of a DEF: SRAMs by role, cells coloured by unit, and the pin edges
# klayout -zz -rd in_def=D -rd lefs="L1 L2" -rd out_png=P [-rd width=W] [-rd marks=CHANGES] -r flow/layout_picture.py

import re
import sys
from collections import Counter, defaultdict

import pya

# Units by instance prefix, in legend order
UNITS = [
    ("u_ingress", "ingress", 0x1F77B4),
    ("u_dc", "DC removal", 0xFF7F0E),
    ("u_wlc", "corrector", 0x2CA02C),
    ("u_nco", "NCO", 0xD62728),
    ("u_derotator", "derotator", 0x9467BD),
    ("u_gi_corr", "correlator", 0x8C564B),
    ("u_window", "window", 0xE377C2),
    ("u_logger", "logger", 0xBCBD22),
    ("u_apb", "APB", 0x17BECF),
    ("u_cdc", "CDC", 0x393B79),
]
OTHER = ("other", "other", 0xB0B0B0)

SRAM_ROLES = [
    (re.compile(r"u_window\.g_ram\\?\[(\d)\\?\]"), "corr b{}"),
    (re.compile(r"u_logger\.g_ram\\?\[(\d)\\?\]"), "history {}"),
]

# Interfaces by pin name prefix, for the edge labels
INTERFACES = [
    ("dec_", "decimators"),
    ("fft_", "FFT"),
    ("sym_", "symbol memory"),
    ("trk_", "tracker"),
    ("apb_", "APB"),
    ("clk", "clocks"), ("pclk", "clocks"), ("rst_n", "clocks"), ("presetn", "clocks"),
    ("test_mode", "test"), ("scan_", "test"),
]

PHYSICAL_ONLY = re.compile(r"sg13g2_(fill|decap|antenna)")
CLOCK_PINS = {"CLK", "A_CLK"}
BIN = 10.0
BIN_MIN_FILL = 0.12
TEXT = 90.0
SRAM_TEXT = 80.0
LINE = 14.0


# KLayout ends with status 0 when sys.exit is given a message, so the message
# is printed first and the status given as a number
def fail(message):
    print(f"layout_picture: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_lefs(paths):
    sizes = {}
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, directions


def read_def(path):
    units = 1000.0
    die = None
    components = {}
    pins = {}
    nets = []
    section = None
    current = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    die = (float(words[6]) / units, float(words[7]) / units)
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue

            if section == "COMPONENTS" and words[0] == "-":
                if "PLACED" in words or "FIXED" in words:
                    index = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                    x = float(words[index + 2]) / units
                    y = float(words[index + 3]) / units
                    components[words[1]] = (words[2], x, y, words[index + 5])
            elif section == "PINS":
                if words[0] == "-":
                    current = words[1]
                elif ("PLACED" in words or "FIXED" in words) and current is not None:
                    index = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                    pins[current] = (float(words[index + 2]) / units, float(words[index + 3]) / units)
                    current = None
            elif section == "NETS":
                if words[0] == "-":
                    current = []
                    nets.append(current)
                    words = words[2:]
                if current is None:
                    continue
                # Connections end at the first option of the net
                if "+" in words:
                    words = words[:words.index("+")]
                    current.extend(zip(words[1::4], words[2::4]))
                    current = None
                else:
                    current.extend(zip(words[1::4], words[2::4]))
    if die is None:
        fail(f"no DIEAREA in {path}")
    return die, components, pins, nets


def unit_of(name):
    for prefix, _, _ in UNITS:
        if name.startswith(prefix + "."):
            return prefix
    return None


# Registers keep their RTL names, while the logic between them is named by
# synthesis. A cell takes the unit that most of the cells it drives belong
# to, level by level back from the registers, then forward from its drivers.
def assign_units(components, nets, directions):
    fanout = defaultdict(set)
    fanin = defaultdict(set)
    for connections in nets:
        drivers = []
        sinks = []
        for instance, pin in connections:
            if instance == "PIN" or instance not in components:
                continue
            direction = directions.get(components[instance][0], {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers.append(instance)
            elif pin not in CLOCK_PINS:
                sinks.append(instance)
        for driver in drivers:
            for sink in sinks:
                if sink != driver:
                    fanout[driver].add(sink)
                    fanin[sink].add(driver)

    units = {name: unit_of(name) for name in components}
    for neighbours in (fanout, fanin):
        while True:
            update = {}
            for name, unit in units.items():
                if unit is not None:
                    continue
                votes = Counter(units[other] for other in neighbours.get(name, ()) if units[other] is not None)
                if votes:
                    update[name] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
            if not update:
                break
            units.update(update)
    return {name: unit or OTHER[0] for name, unit in units.items()}


def placed_box(master, x, y, orientation, sizes):
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.DBox(x, y, x + width, y + height)


def text_region(layout, text, height, x, y, rotation=0, anchor="centre"):
    generator = pya.TextGenerator.default_generator()
    capital = generator.text("H", layout.dbu, 1.0).bbox().height() * layout.dbu
    region = generator.text(text, layout.dbu, height / capital)
    box = region.bbox()
    left = box.left if anchor == "left" else box.center().x
    region = region.moved(pya.Vector(-left, -round(height / layout.dbu / 2)))
    place = pya.ICplxTrans(1.0, rotation, False, round(x / layout.dbu), round(y / layout.dbu))
    return region.transformed(place)


def ring(layout, box, width):
    outer = pya.Region(box.to_itype(layout.dbu))
    inner = pya.Region(box.enlarged(-width, -width).to_itype(layout.dbu))
    return outer - inner


# Cells that an ECO changed, from its list of pin moves and spares
def read_marks(path):
    names = set()
    with open(path) as changes:
        for line in changes:
            words = line.split()
            if words and words[0] == "pin":
                names.add(words[1].rsplit("/", 1)[0])
            elif words and words[0] == "spare":
                names.add(words[1])
    if not names:
        fail(f"no changed cell in {path}")
    return names


def main():
    sizes, directions = read_lefs(lefs.split())
    (die_width, die_height), components, pins, nets = read_def(in_def)
    units = assign_units(components, nets, directions)
    missing = sorted({master for master, _, _, _ in components.values() if master not in sizes})
    if missing:
        fail(f"no LEF size for {missing[:5]}")
    if not components or not pins:
        fail(f"no placed components or pins in {in_def}")

    layout = pya.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("picture")
    colours = {}
    layers = {}
    for number, (prefix, _, colour) in enumerate(UNITS + [OTHER]):
        layers[prefix] = layout.layer(number + 1, 0)
        colours[layers[prefix]] = colour
    outline = layout.layer(50, 0)
    sram_fill = layout.layer(51, 0)
    ink = layout.layer(52, 0)
    colours[outline] = 0x606060
    colours[sram_fill] = 0xE8E8E8
    colours[ink] = 0x000000
    marked = layout.layer(53, 0)
    colours[marked] = 0x000000

    # Cell area of each unit in each bin. A bin that holds enough logic is
    # drawn in the unit with the most area around it, which keeps single
    # buffers from speckling the picture.
    area = defaultdict(Counter)
    srams = []
    counts = Counter()
    for name, (master, x, y, orientation) in components.items():
        box = placed_box(master, x, y, orientation, sizes)
        if master.startswith("RM_"):
            srams.append((name, box))
            continue
        if PHYSICAL_ONLY.match(master):
            continue
        centre = box.center()
        area[(int(centre.x // BIN), int(centre.y // BIN))][units[name]] += box.area()
        counts[units[name]] += 1
    steps = [(step_x, step_y) for step_x in (-1, 0, 1) for step_y in (-1, 0, 1)]
    candidates = {(column + step_x, row + step_y) for column, row in area for step_x, step_y in steps}
    for column, row in sorted(candidates):
        around = Counter()
        for step_x, step_y in steps:
            around.update(area.get((column + step_x, row + step_y), {}))
        if sum(around.values()) < BIN_MIN_FILL * BIN * BIN * len(steps):
            continue
        unit, _ = min(around.items(), key=lambda item: (-item[1], item[0]))
        box = pya.DBox(column * BIN, row * BIN, (column + 1) * BIN, (row + 1) * BIN)
        top.shapes(layers[unit]).insert(box)

    die = pya.DBox(0, 0, die_width, die_height)
    top.shapes(outline).insert(ring(layout, die, 6.0))

    for name, box in srams:
        label = None
        for pattern, text in SRAM_ROLES:
            match = pattern.match(name)
            if match:
                label = text.format(match.group(1))
        if label is None:
            fail(f"no role for the SRAM {name}")
        top.shapes(sram_fill).insert(box)
        top.shapes(ink).insert(ring(layout, box, LINE))
        upright = box.height() > box.width()
        top.shapes(ink).insert(text_region(layout, label, SRAM_TEXT, box.center().x, box.center().y,
                                           90 if upright else 0))

    # ECO cells: a ring around each, drawn over the units
    marks = read_marks(globals()["marks"]) if "marks" in globals() and globals()["marks"] else set()
    found = 0
    for name, (master, x, y, orientation) in components.items():
        if name.replace("\\", "") in marks:
            centre = placed_box(master, x, y, orientation, sizes).center()
            top.shapes(marked).insert(ring(layout, pya.DBox(centre.x - 20, centre.y - 20, centre.x + 20, centre.y + 20), 9.0))
            found += 1
    if found != len(marks):
        fail(f"{len(marks) - found} of the ECO's cells are not in {in_def}")

    # Pin edges: a bar over the span of each edge's pins, named by its interfaces
    edges = defaultdict(list)
    for name, (x, y) in pins.items():
        distances = {"west": x, "east": die_width - x, "south": y, "north": die_height - y}
        edge = min(distances, key=distances.get)
        interface = next((label for prefix, label in INTERFACES if name.startswith(prefix)), None)
        if interface is None:
            continue
        edges[edge].append((y if edge in ("west", "east") else x, interface))
    gap = 12.0
    bar = 30.0
    for edge, entries in edges.items():
        entries.sort()
        low = entries[0][0] - 5.0
        high = entries[-1][0] + 5.0
        names = list(dict.fromkeys(interface for _, interface in entries))
        label = ", ".join(names)
        middle = (low + high) / 2
        if edge == "west":
            top.shapes(ink).insert(pya.DBox(-gap - bar, low, -gap, high))
            top.shapes(ink).insert(text_region(layout, label, TEXT, -gap - bar - 20 - TEXT / 2, middle, 90))
        elif edge == "east":
            top.shapes(ink).insert(pya.DBox(die_width + gap, low, die_width + gap + bar, high))
            top.shapes(ink).insert(text_region(layout, label, TEXT, die_width + gap + bar + 20 + TEXT / 2,
                                               middle, 270))
        elif edge == "north":
            top.shapes(ink).insert(pya.DBox(low, die_height + gap, high, die_height + gap + bar))
            top.shapes(ink).insert(text_region(layout, label, TEXT, middle,
                                               die_height + gap + bar + 20 + TEXT / 2))
        else:
            # The south label is longer than the pin span, so it is centred on the die
            top.shapes(ink).insert(pya.DBox(low, -gap - bar, high, -gap))
            top.shapes(ink).insert(text_region(layout, label, TEXT, die_width / 2,
                                               -gap - bar - 20 - TEXT / 2))

    # Legend in two columns under the die
    legend = [(layers[prefix], label) for prefix, label, _ in UNITS + [OTHER]] + [(sram_fill, "SRAM")]
    if marks:
        legend.append((marked, "ECO cell"))
    rows = (len(legend) + 1) // 2
    pitch = TEXT * 1.5
    swatch = TEXT
    column_width = 1060.0
    legend_top = -gap - bar - 40 - TEXT - 120
    for number, (layer, label) in enumerate(legend):
        left = -100.0 + (number // rows) * column_width
        y = legend_top - (number % rows) * pitch - swatch
        box = pya.DBox(left, y, left + swatch, y + swatch)
        top.shapes(layer).insert(box)
        if layer == sram_fill:
            top.shapes(ink).insert(ring(layout, box, LINE))
        top.shapes(ink).insert(text_region(layout, label, TEXT, left + swatch + 40, y + swatch / 2,
                                           anchor="left"))

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    # Later layers are drawn over earlier ones, so the ink comes last
    for layer in [layers[prefix] for prefix, _, _ in UNITS + [OTHER]] + [sram_fill, outline, ink, marked]:
        info = layout.get_info(layer)
        node = pya.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colours[layer]
        node.frame_color = colours[layer]
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    area_box = top.dbbox().enlarged(60.0, 60.0)
    pixels = int(width) if "width" in globals() else 1600
    height = round(pixels * area_box.height() / area_box.width())
    view.save_image_with_options(out_png, pixels, height, 0, 2, 0.0, area_box, False)

    shares = ", ".join(f"{prefix} {counts[prefix]}" for prefix, _, _ in UNITS + [OTHER])
    print(f"layout_picture: {sum(counts.values())} cells ({shares}), {len(srams)} SRAMs, "
          f"{sum(len(entries) for entries in edges.values())} pins, {found} ECO cells marked, "
          f"{pixels} x {height} px to {out_png}")


main()
