# Holds the hand-off views' cell name and outline to the final layout

import argparse
import re
import sys
from decimal import Decimal

import klayout.db as kdb

CORNERS = ("slow", "fast")
MODES = ("func", "shift")


class IdentityError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise IdentityError(f"cannot read {path}: {error.strerror}")


def read_head(path, lines):
    try:
        with open(path) as handle:
            return [handle.readline() for _ in range(lines)]
    except OSError as error:
        raise IdentityError(f"cannot read {path}: {error.strerror}")


# DEF header: design name and die outline in um
def read_def(path):
    design = units = die = None
    try:
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "DESIGN" and len(words) >= 2:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = Decimal(words[3])
                elif words[0] == "DIEAREA":
                    points = [Decimal(word) for word in words[1:] if word not in "()"]
                    xs = points[0::2]
                    ys = points[1::2]
                    die = (xs, ys)
                elif words[0] == "COMPONENTS":
                    break
    except OSError as error:
        raise IdentityError(f"cannot read {path}: {error.strerror}")
    if design is None or units is None or die is None or len(die[0]) < 2:
        raise IdentityError(f"no DESIGN, UNITS and DIEAREA in the header of {path}")
    xs, ys = die
    return design, ((max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units)


def read_lef(path):
    macros = []
    foreign = []
    ends = []
    size = None
    pin = None
    for line in read_text(path).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) == 2:
            macros.append(words[1])
        elif words[0] == "PIN" and len(words) == 2:
            pin = words[1]
        elif words[0] == "END" and len(words) == 2:
            if words[1] == pin:
                pin = None
            elif words[1] in macros:
                ends.append(words[1])
        elif words[0] == "FOREIGN" and pin is None:
            foreign.append(words[1])
        elif words[0] == "SIZE" and pin is None and size is None:
            size = (Decimal(words[1]), Decimal(words[3]))
    if size is None:
        raise IdentityError(f"no SIZE in {path}")
    return macros, foreign, ends, size


def check_lef(path, cell, die, fail):
    macros, foreign, ends, size = read_lef(path)
    print(f"check_views: identity lef MACRO {' '.join(macros)}, FOREIGN {' '.join(foreign)}, "
          f"SIZE {size[0]} x {size[1]} um, die {die[0]} x {die[1]} um")
    if macros != [cell] or foreign != [cell] or ends != [cell]:
        fail(f"lef MACRO {macros}, FOREIGN {foreign}, END {ends} in {path}, expected {cell}")
    if size != die:
        fail(f"lef SIZE {size[0]} x {size[1]} um, final die {die[0]} x {die[1]} um")


def check_liberty(path, cell, corner, fail):
    text = read_text(path)
    library = re.search(r"^\s*library\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M)
    if library is None:
        raise IdentityError(f"no library group in {path}")
    print(f"check_views: identity {corner} liberty library {library.group(1)}, cells {' '.join(cells)}")
    if library.group(1) != f"{cell}_{corner}" or cells != [cell]:
        fail(f"liberty {path} has the library {library.group(1)} and cells {cells}, "
             f"expected {cell}_{corner} with the cell {cell}")


def check_spef(path, cell, corner, fail):
    names = [line.split(None, 1)[1].strip().strip('"') for line in read_head(path, 20)
             if line.startswith("*DESIGN ")]
    print(f"check_views: identity {corner} spef *DESIGN {' '.join(names)}")
    if names != [cell]:
        fail(f"spef {path} names the design {names}, expected {cell}")


def check_sdc(path, cell, mode, fail):
    names = re.findall(r"^\s*current_design\s+(\S+)", read_text(path), re.M)
    print(f"check_views: identity {mode} sdc current_design {' '.join(names)}")
    if names != [cell]:
        fail(f"sdc {path} sets the design {names}, expected {cell}")


# The hand-off netlist must be the final netlist with its one module renamed
def check_netlist(path, final_path, cell, design, fail):
    text = read_text(path)
    final = read_text(final_path)
    module = re.compile(r"^\s*module\s+([^\s(;]+)", re.M)
    modules = module.findall(text)
    final_modules = module.findall(final)
    print(f"check_views: identity netlist modules {' '.join(modules)}, final {' '.join(final_modules)}")
    if modules != [cell] or final_modules != [design]:
        fail(f"netlist {path} has the modules {modules}, expected {cell}")
        return
    renamed = re.sub(rf"^(\s*module\s+){re.escape(design)}(?=[\s(;])", rf"\g<1>{cell}", final, count=1, flags=re.M)
    if renamed != text:
        fail(f"netlist {path} differs from {final_path} in more than the module name")


# The hand-off GDS must be the final GDS with its top cell renamed: the final
# layout's top takes the view cell's name in memory, and the two layouts must
# then compare equal, cell by cell and shape by shape
def check_gds(path, final_path, cell, design, fail):
    handoff = kdb.Layout()
    final = kdb.Layout()
    for layout, name in ((handoff, path), (final, final_path)):
        try:
            layout.read(name)
        except RuntimeError as error:
            raise IdentityError(f"cannot read {name}: {error}")
    tops = [top.name for top in handoff.top_cells()]
    final_tops = [top.name for top in final.top_cells()]
    shapes = sum(handoff.cell(index).shapes(layer).size()
                 for index in range(handoff.cells()) for layer in handoff.layer_indexes())
    print(f"check_views: identity gds top {' '.join(tops)}, final top {' '.join(final_tops)}, "
          f"{handoff.cells()} cells, {shapes} shapes")
    if tops != [cell]:
        fail(f"gds {path} has the top cells {tops}, expected {cell}")
        return
    if final_tops != [design]:
        fail(f"final gds {final_path} has the top cells {final_tops}, expected {design}")
        return
    final.rename_cell(final.top_cell().cell_index(), cell)
    if not kdb.LayoutDiff().compare(handoff, final, kdb.LayoutDiff.Silent):
        fail(f"gds {path} differs from {final_path} in more than the top cell's name")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views' cell name against the final layout.")
    parser.add_argument("--cell", required=True, help="cell name of the hand-off views")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--gds", required=True, help="final GDS")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--lef", help="abstract to check in place of the views' own")
    parser.add_argument("--handoff-gds", help="GDS to check in place of the views' own")
    arguments = parser.parse_args()

    cell = arguments.cell
    views = arguments.views
    failures = []

    def fail(text):
        print(f"check_views: identity FAIL {text}")
        failures.append(text)

    try:
        design, die = read_def(arguments.def_file)
        print(f"check_views: identity view cell {cell}, final layout {design}")
        if cell == design:
            fail(f"the view cell is named {cell}, as the final layout is")
        check_lef(arguments.lef or f"{views}/{cell}.lef", cell, die, fail)
        for corner in CORNERS:
            check_liberty(f"{views}/{cell}_{corner}.lib", cell, corner, fail)
            check_spef(f"{views}/{cell}_{corner}.spef", cell, corner, fail)
        for mode in MODES:
            check_sdc(f"{views}/{cell}_{mode}.sdc", cell, mode, fail)
        check_netlist(f"{views}/{cell}.v", arguments.netlist, cell, design, fail)
        check_gds(arguments.handoff_gds or f"{views}/{cell}.gds", arguments.gds, cell, design, fail)
    except IdentityError as error:
        fail(str(error))
    except (ArithmeticError, IndexError, ValueError) as error:
        fail(f"unreadable figure in a view or the final DEF: {error!r}")

    if failures:
        print(f"check_views: identity FAIL ({len(failures)})")
        sys.exit(1)
    print("check_views: identity PASS")


if __name__ == "__main__":
    main()
